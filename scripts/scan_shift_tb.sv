// Shift testbench that flushes patterns through all scan chains of the bise netlist.
`ifndef DUT_MODULE
`define DUT_MODULE bise
`endif
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 16384;

  // CHAIN TABLE
  // Two words a chain: its length and whether its output is inverted.
  logic [15:0] chain_info [0:2*CHAINS-1];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          cycles;

  logic              clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              stimulus [CHAINS][MAX_CYCLES];

  `DUT_MODULE dut (
    .clk_core            (1'b0),
    .clk_scan            (clk_scan),
    .rst_core_n          (1'b1),
    .rst_mem_n           (1'b1),
    .rst_reg_n           (1'b1),
    .scan_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .drain_clk           (),
    .reg_clk             (),
    .m2s_req_valid       (1'b0),
    .m2s_req_ready       (),
    .m2s_req_opcode      ('0),
    .m2s_req_snp_type    ('0),
    .m2s_req_meta_field  ('0),
    .m2s_req_meta_value  ('0),
    .m2s_req_tag         ('0),
    .m2s_req_addr        ('0),
    .m2s_req_host        ('0),
    .m2s_req_spid        ('0),
    .m2s_req_tc          ('0),
    .m2s_bic_valid       (1'b0),
    .m2s_bic_ready       (),
    .m2s_bic_addr        ('0),
    .m2s_bic_host        ('0),
    .m2s_bic_tag         ('0),
    .s2m_ndr_valid       (),
    .s2m_ndr_ready       (1'b0),
    .s2m_ndr_host        (),
    .s2m_ndr_tag         (),
    .m2s_birsp_valid     (1'b0),
    .m2s_birsp_ready     (),
    .m2s_birsp_opcode    ('0),
    .m2s_birsp_host      ('0),
    .m2s_birsp_tag       ('0),
    .m2s_birsp_pending   (1'b0),
    .s2m_bisnp_valid     (),
    .s2m_bisnp_ready     (1'b0),
    .s2m_bisnp_opcode    (),
    .s2m_bisnp_addr      (),
    .s2m_bisnp_host      (),
    .s2m_bisnp_tag       (),
    .m2s_rwd_valid       (1'b0),
    .m2s_rwd_ready       (),
    .m2s_rwd_opcode      ('0),
    .m2s_rwd_addr        ('0),
    .m2s_rwd_host        ('0),
    .m2s_rwd_tag         ('0),
    .m2s_rwd_poison      (1'b0),
    .m2s_rwd_data        ('0),
    .ha_req_valid        (),
    .ha_req_ready        (1'b0),
    .ha_req_opcode       (),
    .ha_req_snp_type     (),
    .ha_req_meta_field   (),
    .ha_req_meta_value   (),
    .ha_req_tag          (),
    .ha_req_addr         (),
    .ha_req_host         (),
    .ha_req_spid         (),
    .ha_req_tc           (),
    .ha_rwd_valid        (),
    .ha_rwd_ready        (1'b0),
    .ha_rwd_opcode       (),
    .ha_rwd_addr         (),
    .ha_rwd_host         (),
    .ha_rwd_tag          (),
    .ha_rwd_poison       (),
    .ha_rwd_data         (),
    .ha_fence_valid      (),
    .ha_fence_ready      (1'b0),
    .ha_fence_addr       (),
    .ha_fence_host       (),
    .ha_fence_done_valid (1'b0),
    .ha_fence_done_ready (),
    .sf_req_valid        (),
    .sf_req_ready        (1'b0),
    .sf_req_addr         (),
    .sf_rsp_valid        (1'b0),
    .sf_rsp_ready        (),
    .sf_rsp_addr         ('0),
    .sf_rsp_vector       ('0),
    .drain_valid         (),
    .drain_ready         (1'b0),
    .drain_addr          (),
    .drain_host          (),
    .drain_epoch         (),
    .drain_poison        (),
    .drain_data          (),
    .drain_ecc_corrected (),
    .drain_ecc_uncorrectable (),
    .drain_meta_error    (),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            ('0),
    .reg_wdata           ('0),
    .reg_ack             (),
    .reg_rdata           (),
    .reg_err             ()
  );

  // PATTERNS
  // Alternating bits, then a walking one, a walking zero and pseudo-random bits to the end. A chain that is
  // shorter or longer than expected shifts the single bits to another cycle, which the alternating part alone
  // would not show for an even difference.
  task automatic make_stimulus();
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hACE1_0001 ^ (32'h9E37_79B9 * (chain + 1));
      for (int index = 0; index < cycles; index++) begin
        if (index < 64) begin
          stimulus[chain][index] = index[0] ^ chain[0];
        end else if (index < 128) begin
          stimulus[chain][index] = (index == 64 + 16 + chain);
        end else if (index < 192) begin
          stimulus[chain][index] = (index != 128 + 16 + chain);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stimulus[chain][index] = lfsr[0];
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  // After the n-th rising edge the last flop of a chain of length L holds the bit driven before edge n-L+1,
  // inverted once for every QN stage.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];
  string file_name;

  initial begin
    int longest;
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "no +chains=FILE");
    $readmemh(file_name, chain_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_info[2 * chain];
      inverted[chain] = chain_info[2 * chain + 1][0];
      if (length[chain] == 0 || $isunknown(chain_info[2 * chain])) $fatal(1, "chain %0d has no length", chain);
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) $fatal(1, "chains longer than %0d", MAX_CYCLES - PATTERN);
    make_stimulus();

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      #5 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (edge_count >= length[chain]) begin
          expected = stimulus[chain][edge_count - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = edge_count;
          end
        end
        if (edge_count < cycles) scan_in[chain] = stimulus[chain][edge_count];
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d first %0d", chain,
               length[chain], inverted[chain], compared[chain], mismatches[chain], unknown[chain],
               first_mismatch[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) $error("chain %0d fails", chain);
    end
    $display("shift cycles %0d", cycles);
    $finish;
  end

endmodule
