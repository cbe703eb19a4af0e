module wcb_apb_agent (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import wcb_ref_pkg::*;

  bit junk = 0;
  int wait_limit = 200;                   // pclk cycles for pready
  int low_count = 0;                      // rising edges seen with presetn low
  int high_count = 100;                   // rising edges seen since presetn rose
  int accesses = 0;

  // One transfer. The setup phase starts on the next falling edge, so a call
  // made just after a reset ends presents in the first cycle after it.
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < wait_limit);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready)
      fail($sformatf("APB %s of 0x%03h: pready low for %0d pclk cycles", write ? "write" : "read", addr, waited));
    if (wcb_tb.board.trace)
      $display("%0d APB %s 0x%03h data %h error %0d", wcb_tb.cycle, write ? "write" : "read", addr,
               write ? wdata : rdata, error);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accesses++;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    logic        error;
    transfer(1, addr, data, unused, error);
    if (error != expect_error)
      fail($sformatf("APB write of 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    transfer(0, addr, '0, data, error);
    if (error != expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  // BACK-TO-BACK READS
  // Each read after the first has its setup phase in the cycle after the
  // previous access phase, so the bus is never idle between them.
  logic [31:0] run_data[$];
  real         run_access_ns[$];          // rising edge that ended the access
  longint      run_pcycle[$];

  task automatic read_run(logic [11:0] addr, int count);
    int waited;
    run_data.delete();
    run_access_ns.delete();
    run_pcycle.delete();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    apb_pwdata = '0;
    repeat (count) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (!apb_pready && waited < wait_limit);
      if (!apb_pready) fail($sformatf("APB read of 0x%03h: pready low for %0d pclk cycles", addr, waited));
      if (apb_pslverr) fail($sformatf("APB read of 0x%03h: pslverr 1, expected 0", addr));
      run_data.push_back(apb_prdata);
      run_access_ns.push_back($realtime);
      run_pcycle.push_back(wcb_tb.pcycle);
      @(negedge pclk);
      apb_penable = 1'b0;
      accesses++;
    end
    apb_psel = 1'b0;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] value;
    read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: read 0x%0h from 0x%03h, expected 0x%0h", label, value & mask, addr, expected & mask));
  endtask

  // PREADY AROUND RESET
  // The synchronizer holds the APB logic in reset for two edges after the
  // pin rises, and takes up to three edges to assert it after the pin falls.
  always @(posedge pclk) begin
    if (!presetn) begin
      low_count++;
      high_count = 0;
    end else begin
      high_count++;
      low_count = 0;
    end
    if (!junk) begin
      if ((low_count >= 4 || (high_count >= 1 && high_count <= 2)) && apb_pready)
        fail("apb_pready high while the APB logic is in reset");
      if (high_count > 3 && apb_psel && apb_penable && !apb_pready)
        fail($sformatf("apb_pready low in the access phase of 0x%03h", apb_paddr));
    end
  end

  always @(negedge pclk)
    if (junk) begin
      apb_psel <= 1'($urandom());
      apb_penable <= 1'($urandom());
      apb_pwrite <= 1'($urandom());
      apb_paddr <= 12'($urandom());
      apb_pwdata <= $urandom();
    end

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

endmodule
