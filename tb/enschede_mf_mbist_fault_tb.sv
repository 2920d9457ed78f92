`timescale 1ns / 1ps

// MBIST fault bench: one MBIST run requested through the TAP, with the SRAM models of
// tb/mf_sram_fault_model.sv, in which +fault names one SRAM that reads one bit as a constant.
// After the run, MBIST_STATUS (TAP) and STATUS (AXI4-Lite) must both read done, with the
// fail bits of exactly the faulty SRAM, or done only with no fault. +expect=HEX gives the
// status word that the run must read.
module enschede_mf_mbist_fault_tb;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam int RUN_LIMIT_CYCLES = 20000;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic rready = 1'b0;

  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic tdo;

  // lite_clk rises with every other rising edge of clk
  always #0.4715 clk = ~clk;
  always @(posedge clk) lite_clk <= ~lite_clk;
  always #10 tck = ~tck;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // no stream, no record taken and no write; the outputs that the run does not read are open
  enschede_mf dut (
    .clk(clk), .rst_n(rst_n),
    .in_tdata(64'd0), .in_tkeep(8'd0), .in_tlast(1'b0), .in_tvalid(1'b0), .in_tready(),
    .rec_tdata(), .rec_tlast(), .rec_tvalid(), .rec_tready(1'b1),
    .s_axil_aclk(lite_clk), .s_axil_aresetn(lite_rst_n),
    .s_axil_awaddr(12'd0), .s_axil_awvalid(1'b0), .s_axil_awready(),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(),
    .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready(1'b0),
    .s_axil_araddr(araddr), .s_axil_arvalid(arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(rready),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(36'd0), .scan_out()
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // TAP: TMS and TDI change on the falling edge of TCK, TDO is read before the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #9;
    tdo_value = tdo;
    @(posedge tck);
  endtask

  // from Run-Test/Idle through Shift, length bits LSB first, Update, back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [15:0] data_in,
                          output logic [15:0] data_out);
    logic out;
    tap_step(1'b1, 1'b0, out);
    if (instruction)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int k = 0;
    @(negedge lite_clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do begin
      @(posedge lite_clk);
      k++;
    end while (!s_axil_arready && k < 100);
    @(negedge lite_clk);
    arvalid = 1'b0;
    while (!s_axil_rvalid && k < 200) begin
      @(negedge lite_clk);
      k++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge lite_clk);
    rready = 1'b0;
    if (k >= 200)
      fail($sformatf("no AXI4-Lite read data from %03h", address));
  endtask

  initial begin
    logic [15:0] shifted;
    logic [8:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    bit was_running = 1'b0;
    string fault;

    if (!$value$plusargs("expect=%h", expected)) begin
      $display("MBIST_FAULT FAIL: no +expect given");
      $finish;
    end
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    #25;
    trst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Test-Logic-Reset, Run-Test/Idle, then the request
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, shifted[0]);
    tap_step(1'b0, 1'b0, shifted[0]);
    tap_scan(1'b1, 4, {12'b0, IR_MBIST_CTRL}, shifted);
    tap_scan(1'b0, 1, 16'h1, shifted);

    // MBIST_STATUS until done without running
    tap_scan(1'b1, 4, {12'b0, IR_MBIST_STATUS}, shifted);
    start = cycle;
    forever begin
      tap_scan(1'b0, 9, 16'h0, shifted);
      if (shifted[1] === 1'b1)
        was_running = 1'b1;
      if (shifted[2] === 1'b1 && shifted[1] === 1'b0)
        break;
      if (cycle - start > RUN_LIMIT_CYCLES) begin
        fail($sformatf("MBIST not done after %0d cycles, MBIST_STATUS %03h", RUN_LIMIT_CYCLES, shifted[8:0]));
        break;
      end
    end
    if (!was_running)
      fail("MBIST_STATUS never showed running");
    // the capture after the one that showed done, so that both show the same settled word
    tap_scan(1'b0, 9, 16'h0, shifted);
    if (shifted[8:0] !== expected)
      fail($sformatf("MBIST_STATUS %03h after the run, expected %03h", shifted[8:0], expected));
    lite_read(ADDR_STATUS, data, response);
    if (response !== 2'b00 || data !== {23'b0, expected})
      fail($sformatf("STATUS %08h/%0d after the run, expected %08h/0", data, response, {23'b0, expected}));

    $display("fault %s: MBIST_STATUS %03h, STATUS %08h, expected %03h, run done by cycle %0d", fault,
             shifted[8:0], data, expected, cycle);
    if (errors == 0)
      $display("MBIST_FAULT PASS");
    else
      $display("MBIST_FAULT FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("MBIST_FAULT FAIL: watchdog");
    $finish;
  end

endmodule
