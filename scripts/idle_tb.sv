// Idle testbench: every reset released, the epoch registers written and no epoch started, no traffic.
`ifndef DUT_MODULE
`define DUT_MODULE bise
`endif
`timescale 1ns/1ps

module idle_tb;

  // PORTS
  logic          clk_core = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_core_n = 1'b1;
  logic          rst_mem_n = 1'b1;
  logic          rst_reg_n = 1'b1;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           drain_clk;
  wire           reg_clk;

  logic          m2s_req_valid = 1'b0;
  wire           m2s_req_ready;
  logic [3:0]    m2s_req_opcode = '0;
  logic [2:0]    m2s_req_snp_type = '0;
  logic [1:0]    m2s_req_meta_field = '0;
  logic [1:0]    m2s_req_meta_value = '0;
  logic [15:0]   m2s_req_tag = '0;
  logic [45:0]   m2s_req_addr = '0;
  logic [3:0]    m2s_req_host = '0;
  logic [11:0]   m2s_req_spid = '0;
  logic [1:0]    m2s_req_tc = '0;

  logic          m2s_bic_valid = 1'b0;
  wire           m2s_bic_ready;
  logic [45:0]   m2s_bic_addr = '0;
  logic [3:0]    m2s_bic_host = '0;
  logic [15:0]   m2s_bic_tag = '0;
  wire           s2m_ndr_valid;
  logic          s2m_ndr_ready = 1'b1;
  wire  [3:0]    s2m_ndr_host;
  wire  [15:0]   s2m_ndr_tag;

  logic          m2s_birsp_valid = 1'b0;
  wire           m2s_birsp_ready;
  logic [3:0]    m2s_birsp_opcode = '0;
  logic [3:0]    m2s_birsp_host = '0;
  logic [15:0]   m2s_birsp_tag = '0;
  logic          m2s_birsp_pending = 1'b0;

  wire           s2m_bisnp_valid;
  logic          s2m_bisnp_ready = 1'b1;
  wire  [3:0]    s2m_bisnp_opcode;
  wire  [45:0]   s2m_bisnp_addr;
  wire  [3:0]    s2m_bisnp_host;
  wire  [15:0]   s2m_bisnp_tag;

  logic          m2s_rwd_valid = 1'b0;
  wire           m2s_rwd_ready;
  logic [3:0]    m2s_rwd_opcode = '0;
  logic [45:0]   m2s_rwd_addr = '0;
  logic [3:0]    m2s_rwd_host = '0;
  logic [15:0]   m2s_rwd_tag = '0;
  logic          m2s_rwd_poison = 1'b0;
  logic [511:0]  m2s_rwd_data = '0;

  wire           ha_req_valid;
  logic          ha_req_ready = 1'b1;
  wire  [3:0]    ha_req_opcode;
  wire  [2:0]    ha_req_snp_type;
  wire  [1:0]    ha_req_meta_field;
  wire  [1:0]    ha_req_meta_value;
  wire  [15:0]   ha_req_tag;
  wire  [45:0]   ha_req_addr;
  wire  [3:0]    ha_req_host;
  wire  [11:0]   ha_req_spid;
  wire  [1:0]    ha_req_tc;
  wire           ha_rwd_valid;
  logic          ha_rwd_ready = 1'b1;
  wire  [3:0]    ha_rwd_opcode;
  wire  [45:0]   ha_rwd_addr;
  wire  [3:0]    ha_rwd_host;
  wire  [15:0]   ha_rwd_tag;
  wire           ha_rwd_poison;
  wire  [511:0]  ha_rwd_data;
  wire           ha_fence_valid;
  logic          ha_fence_ready = 1'b1;
  wire  [45:0]   ha_fence_addr;
  wire  [3:0]    ha_fence_host;
  logic          ha_fence_done_valid = 1'b0;
  wire           ha_fence_done_ready;

  wire           sf_req_valid;
  logic          sf_req_ready = 1'b1;
  wire  [45:0]   sf_req_addr;
  logic          sf_rsp_valid = 1'b0;
  wire           sf_rsp_ready;
  logic [45:0]   sf_rsp_addr = '0;
  logic [15:0]   sf_rsp_vector = '0;

  wire           drain_valid;
  logic          drain_ready = 1'b1;
  wire  [45:0]   drain_addr;
  wire  [3:0]    drain_host;
  wire  [11:0]   drain_epoch;
  wire           drain_poison;
  wire  [511:0]  drain_data;
  wire           drain_ecc_corrected;
  wire           drain_ecc_uncorrectable;
  wire           drain_meta_error;

  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire           reg_err;

  `DUT_MODULE dut (.*);

  // SETTINGS
  real         period_ns = 1.25;                 // +period_ns=, the grade's clk_core period
  int          window_cycles = 2000;             // +window_cycles=
  int          settle_cycles = 64;               // from the last register ack to the window
  string       vcd_file = "";                    // +vcd=
  logic [31:0] expected_identifier = 32'h0B15_E001;  // +identifier=HEX for another part or revision
  logic [45:0] region_base = 46'h0123_4567_8000;
  logic [31:0] region_lines = 32'd1100;
  logic [31:0] control = 32'h0000_0022;          // LOG_EN, SNP_OPCODE BISnpInv, START clear

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("identifier=%h", expected_identifier));
  end

  // CLOCKS
  // clk_scan runs at the bench's 10 ns with scan_mode low, as in the workload.
  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  always #5.0 clk_scan = ~clk_scan;

  // REGISTER ACCESS
  int failures = 0;

  task automatic fail(input string message);
    $display("IDLE FAIL %s", message);
    failures++;
  endtask

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(posedge reg_clk);
    @(negedge clk_core);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the access to %h", address));
    else if (reg_err !== 1'b0) fail($sformatf("reg_err for the access to %h", address));
    read_data = reg_rdata;
    @(negedge clk_core);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
    else $display("register %s %h", name, value);
  endtask

  // WINDOW CHECKS
  // Every valid output is sampled at each clk_core edge of the window, and the divided clocks are counted.
  bit       in_window = 1'b0;
  int       core_edges = 0;
  int       drain_edges = 0;
  int       reg_edges = 0;
  int       valid_samples = 0;
  int       reset_samples = 0;
  realtime  window_start;
  realtime  window_end;
  localparam int VALIDS = 8;
  wire [VALIDS-1:0] valid = {s2m_ndr_valid, s2m_bisnp_valid, ha_req_valid, ha_rwd_valid, ha_fence_valid,
                             sf_req_valid, drain_valid, reg_ack};
  string valid_name [VALIDS] = '{"s2m_ndr_valid", "s2m_bisnp_valid", "ha_req_valid", "ha_rwd_valid",
                                 "ha_fence_valid", "sf_req_valid", "drain_valid", "reg_ack"};
  int valid_high [VALIDS];

  always @(posedge clk_core) begin
    if (in_window) begin
      core_edges++;
      valid_samples++;
      for (int index = 0; index < VALIDS; index++)
        if (valid[VALIDS - 1 - index] !== 1'b0) valid_high[index]++;
      if (rst_core_n !== 1'b1 || rst_mem_n !== 1'b1 || rst_reg_n !== 1'b1) reset_samples++;
    end
  end

  always @(posedge drain_clk) if (in_window) drain_edges++;
  always @(posedge reg_clk) if (in_window) reg_edges++;

  // SEQUENCE
  initial begin
    for (int index = 0; index < VALIDS; index++) valid_high[index] = 0;

    // Every domain reset from before the first clock edge, and released together after 16 core cycles
    #(period_ns * 0.1);
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (32) @(posedge clk_core);

    // Epoch registers as software writes them ahead of START, and read back
    check_register("ID", 16'h0000, expected_identifier);
    write_register(16'h0008, region_base[31:0]);
    write_register(16'h000C, {18'h0, region_base[45:32]});
    write_register(16'h0010, region_lines);
    write_register(16'h0004, control);
    check_register("REGION_BASE_LO", 16'h0008, region_base[31:0]);
    check_register("REGION_BASE_HI", 16'h000C, {18'h0, region_base[45:32]});
    check_register("REGION_LINES", 16'h0010, region_lines);
    check_register("CTRL", 16'h0004, control);
    check_register("STATUS", 16'h0014, 32'h0000_0004);
    check_register("EPOCH", 16'h0018, 32'h0);

    // Idle window, opened a quarter period after a falling edge so that it holds exactly two clk_core
    // transitions a cycle
    repeat (settle_cycles) @(posedge clk_core);
    @(negedge clk_core);
    #(period_ns * 0.25);
    window_start = $realtime;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    in_window = 1'b1;
    #(period_ns * window_cycles);
    in_window = 1'b0;
    window_end = $realtime;
    if (vcd_file != "") $dumpflush;

    // RESULTS
    for (int index = 0; index < VALIDS; index++)
      if (valid_high[index] != 0) fail($sformatf("%s not low in %0d of %0d samples", valid_name[index],
                                                 valid_high[index], valid_samples));
    if (reset_samples != 0) fail($sformatf("a reset is asserted in %0d of %0d samples", reset_samples, valid_samples));
    if (core_edges != window_cycles) fail($sformatf("%0d clk_core edges in the window", core_edges));
    if (drain_edges != window_cycles / 2 || reg_edges != window_cycles / 4)
      fail($sformatf("%0d drain_clk and %0d reg_clk edges in %0d core cycles", drain_edges, reg_edges, core_edges));
    $display("window %0.4f ns to %0.4f ns, %0d core cycles at %0.4f ns", window_start, window_end, core_edges,
             period_ns);
    $display("idle checks: %0d failures", failures);
    if (failures != 0) $error("idle stimulus failed");
    $finish;
  end

  initial begin
    #1;
    #(period_ns * (window_cycles + 2000));
    $display("IDLE FAIL time-out");
    $error("time-out");
    $finish;
  end

endmodule
