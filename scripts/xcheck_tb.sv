// Four-state reset testbench: no control output of bise may be unknown or floating once a reset has acted.
`ifndef DUT_MODULE
`define DUT_MODULE bise
`endif
`timescale 1ns/1ps

module xcheck_tb;

  // PORTS
  logic          clk_core = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_mem_n = 1'b0;
  logic          rst_reg_n = 1'b0;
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

  always #0.625 clk_core = ~clk_core;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 38;
  wire [CONTROLS-1:0] control = {
    m2s_req_ready, m2s_bic_ready, s2m_ndr_valid, m2s_birsp_ready, s2m_bisnp_valid, m2s_rwd_ready,
    ha_req_valid, ha_rwd_valid, ha_fence_valid, ha_fence_done_ready, sf_req_valid, sf_rsp_ready,
    drain_valid, drain_ecc_corrected, drain_ecc_uncorrectable, drain_meta_error, reg_ack, reg_err,
    drain_clk, reg_clk, scan_out, ha_rwd_poison, drain_poison
  };
  string control_name [CONTROLS] = '{
    "m2s_req_ready", "m2s_bic_ready", "s2m_ndr_valid", "m2s_birsp_ready", "s2m_bisnp_valid", "m2s_rwd_ready",
    "ha_req_valid", "ha_rwd_valid", "ha_fence_valid", "ha_fence_done_ready", "sf_req_valid", "sf_rsp_ready",
    "drain_valid", "drain_ecc_corrected", "drain_ecc_uncorrectable", "drain_meta_error", "reg_ack", "reg_err",
    "drain_clk", "reg_clk",
    "scan_out[15]", "scan_out[14]", "scan_out[13]", "scan_out[12]", "scan_out[11]", "scan_out[10]",
    "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]",
    "scan_out[2]", "scan_out[1]", "scan_out[0]", "ha_rwd_poison", "drain_poison"
  };

  // The window opens two core cycles after rst_core_n falls, its minimum length, and every output is sampled
  // 0.2 ns after each clk_core edge, when the forwarded clocks show their level for that phase.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];

  always @(clk_core) begin
    #0.2;
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS - 1 - index])) begin
          if (unknown_count[index] == 0) first_unknown[index] = $realtime;
          unknown_count[index]++;
        end
      end
    end
  end

  // TRANSFERS
  int requests_forwarded = 0;
  int writebacks_forwarded = 0;

  always @(posedge clk_core) begin
    if (ha_req_valid === 1'b1 && ha_req_ready) requests_forwarded++;
    if (ha_rwd_valid === 1'b1 && ha_rwd_ready) writebacks_forwarded++;
  end

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    @(negedge clk_core);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    data = reg_rdata;
    @(negedge clk_core);
    reg_req = 1'b0;
  endtask

  task automatic send_request(input logic [45:0] address);
    @(negedge clk_core);
    m2s_req_valid = 1'b1;
    m2s_req_addr = address;
    m2s_req_tag = 16'h00A5;
    do @(posedge clk_core); while (m2s_req_ready !== 1'b1);
    @(negedge clk_core);
    m2s_req_valid = 1'b0;
  endtask

  task automatic send_writeback(input logic [45:0] address);
    @(negedge clk_core);
    m2s_rwd_valid = 1'b1;
    m2s_rwd_opcode = 4'h1;
    m2s_rwd_addr = address;
    m2s_rwd_data = {16{32'h5A5A_0F0F}};
    do @(posedge clk_core); while (m2s_rwd_ready !== 1'b1);
    @(negedge clk_core);
    m2s_rwd_valid = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] identifier;
  logic [31:0] expected_identifier = 32'h0B15_E001;  // +identifier=HEX for a metal revision
  initial void'($value$plusargs("identifier=%h", expected_identifier));
  int failures = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) unknown_count[index] = 0;

    // All resets from time 0, the core reset released first
    repeat (2) @(negedge clk_core);
    checking = 1'b1;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (16) @(negedge clk_core);
    rst_mem_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (32) @(negedge clk_core);

    // A little traffic through the register, request and writeback paths
    register_read(16'h0000, identifier);
    send_request(46'h0000_1234_5678);
    send_writeback(46'h0000_0ABC_DEF0);
    repeat (64) @(negedge clk_core);

    // A drain and register reset alone, with the core running
    rst_mem_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_mem_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (64) @(negedge clk_core);
    checking = 1'b0;

    // RESULTS
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown %s samples %0d first %0.3f ns", control_name[index], unknown_count[index],
                 first_unknown[index]);
        failures++;
      end
    end
    if (identifier !== expected_identifier) begin
      $display("wrong ID read %h", identifier);
      failures++;
    end
    if (requests_forwarded != 1 || writebacks_forwarded != 1) begin
      $display("forwarded %0d requests and %0d writebacks, expected one each", requests_forwarded,
               writebacks_forwarded);
      failures++;
    end
    $display("checked %0d outputs in %0d samples, %0d failures", CONTROLS, samples, failures);
    if (failures != 0) $error("unknown or floating control outputs");
    $finish;
  end

  initial begin
    #2000;
    $display("time-out");
    $error("time-out");
    $finish;
  end

endmodule
