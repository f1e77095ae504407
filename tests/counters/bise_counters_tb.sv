`timescale 1ns/1ps

module bise_counters_tb;

  localparam int          WIDE = 7;
  localparam int          CORRECTED = 0;
  localparam int          UNCORRECTABLE = 1;
  localparam logic [15:0] ECC_TOP = 16'hFFFF;
  localparam int          BEYOND = 300;           // ECC events after a count reaches 0xFFFF
  localparam longint      MAX_CYCLES = 600000;

  logic clk = 0;
  logic rst_n;
  logic [WIDE-1:0] wide_event = '0;
  logic [1:0]      ecc_event = '0;
  logic [31:0]     wide_count [WIDE];
  logic [15:0]     ecc_count [2];

  always #0.5 clk = ~clk;

  bise_counters dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .ev_bisnp            (wide_event[0]),
    .ev_birsp            (wide_event[1]),
    .ev_retired          (wide_event[2]),
    .ev_held             (wide_event[3]),
    .ev_logged           (wide_event[4]),
    .ev_bicack           (wide_event[6]),
    .ev_drained          (wide_event[5]),
    .ev_corrected        (ecc_event[CORRECTED]),
    .ev_uncorrectable    (ecc_event[UNCORRECTABLE]),
    .count_bisnp         (wide_count[0]),
    .count_birsp         (wide_count[1]),
    .count_retired       (wide_count[2]),
    .count_held          (wide_count[3]),
    .count_logged        (wide_count[4]),
    .count_drained       (wide_count[5]),
    .count_bicack        (wide_count[6]),
    .count_corrected     (ecc_count[CORRECTED]),
    .count_uncorrectable (ecc_count[UNCORRECTABLE])
  );

  // REFERENCE
  // Each counter takes an event that is high at a rising edge of clk. The ECC
  // counts stop at 0xFFFF, the event counters wrap.
  logic [31:0] wide_want [WIDE];
  logic [15:0] ecc_want [2];
  longint      cycle = 0;
  longint      ecc_taken [2];
  int          errors = 0;
  bit          checking = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (wide_want[index])
        wide_want[index] = '0;
      foreach (ecc_want[index])
        ecc_want[index] = '0;
    end
    else begin
      foreach (wide_want[index])
        if (wide_event[index])
          wide_want[index] = wide_want[index] + 32'd1;
      foreach (ecc_want[index])
        if (ecc_event[index]) begin
          ecc_taken[index]++;
          if (ecc_want[index] != ECC_TOP)
            ecc_want[index] = ecc_want[index] + 16'd1;
        end
    end
  end

  always @(posedge clk)
    cycle++;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] cycle %0d ERROR %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("COUNTERS FAIL");
      $fatal(1, "error limit reached");
    end
  endfunction

  function automatic string wide_name(int index);
    string names [WIDE] = '{"bisnp", "birsp", "retired", "held", "logged", "drained", "bicack"};
    return names[index];
  endfunction

  function automatic string ecc_name(int index);
    return index == CORRECTED ? "corrected" : "uncorrectable";
  endfunction

  // Every counter is compared in the middle of every cycle.
  function automatic void compare();
    foreach (wide_count[index])
      if (wide_count[index] !== wide_want[index])
        fail($sformatf("count_%s %h, expected %h", wide_name(index), wide_count[index], wide_want[index]));
    foreach (ecc_count[index])
      if (ecc_count[index] !== ecc_want[index])
        fail($sformatf("count_%s %h, expected %h after %0d events", ecc_name(index), ecc_count[index],
                       ecc_want[index], ecc_taken[index]));
  endfunction

  always @(negedge clk)
    if (checking)
      compare();

  // STIMULUS
  // Events change at the falling edge, half a cycle before the rising edge
  // that takes them.
  task automatic next_cycle(logic [WIDE-1:0] wide, logic [1:0] ecc);
    @(negedge clk);
    wide_event = wide;
    ecc_event = ecc;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      next_cycle('0, '0);
  endtask

  task automatic reset_block();
    @(negedge clk);
    wide_event = '0;
    ecc_event = '0;
    #0.2;
    rst_n = 0;
    #0.1;
    foreach (wide_count[index])
      if (wide_count[index] !== '0)
        fail($sformatf("count_%s %h while rst_n is low", wide_name(index), wide_count[index]));
    foreach (ecc_count[index])
      if (ecc_count[index] !== '0)
        fail($sformatf("count_%s %h while rst_n is low", ecc_name(index), ecc_count[index]));
    repeat (2) @(posedge clk);
    #0.2;
    rst_n = 1;
    ecc_taken[CORRECTED] = 0;
    ecc_taken[UNCORRECTABLE] = 0;
    idle(2);
  endtask

  // Drives the ECC event of one count until it has taken the given number,
  // at one event every spacing cycles. The other ECC event comes at every
  // other_every-th event of this one (never when 0), and the event counters
  // take random events every cycle.
  task automatic ecc_run(int target, int events, int spacing, int other_every);
    logic [1:0] ecc;
    int other;
    other = 1 - target;
    for (int number = 1; number <= events; number++) begin
      ecc = '0;
      ecc[target] = 1'b1;
      ecc[other] = other_every != 0 && number % other_every == 0;
      next_cycle(WIDE'($urandom), ecc);
      for (int gap = 1; gap < spacing; gap++)
        next_cycle(WIDE'($urandom), '0);
    end
  endtask

  // Brings one count to 0xFFFE, then watches it across 0xFFFE to 0xFFFF and
  // through BEYOND more events.
  task automatic saturate(int target, int spacing, int other_every, string what);
    int start;
    idle(2);
    start = int'(ecc_count[target]);
    ecc_run(target, 'hFFFE - start, spacing, other_every);
    idle(2);
    if (ecc_count[target] !== 16'hFFFE)
      fail($sformatf("%s: count_%s %h before its last step, expected fffe", what, ecc_name(target),
                     ecc_count[target]));
    ecc_run(target, 1, spacing, other_every);
    idle(2);
    if (ecc_count[target] !== ECC_TOP)
      fail($sformatf("%s: count_%s %h after %0d events, expected ffff", what, ecc_name(target), ecc_count[target],
                     ecc_taken[target]));
    ecc_run(target, BEYOND, spacing, other_every);
    idle(2);
    if (ecc_count[target] !== ECC_TOP)
      fail($sformatf("%s: count_%s %h after %0d events, expected ffff", what, ecc_name(target), ecc_count[target],
                     ecc_taken[target]));
    $display("[%0t] cycle %0d %s: count_corrected %h, count_uncorrectable %h after %0d and %0d events", $realtime,
             cycle, what, ecc_count[CORRECTED], ecc_count[UNCORRECTABLE], ecc_taken[CORRECTED],
             ecc_taken[UNCORRECTABLE]);
  endtask

  // EVENT COUNTER WRAP
  // 2^32 events are out of reach, so each event counter is preset to a few
  // steps below 2^32 and then counts across the wrap.
  logic [31:0] preset_value;
  event        preset_wide;

  for (genvar index = 0; index < WIDE; index++) begin : g_preset
    always @(preset_wide) begin
      force dut.g_wide[index].count = preset_value;
      #0.1;
      release dut.g_wide[index].count;
    end
  end

  task automatic wrap_wide();
    idle(2);
    @(negedge clk);
    checking = 0;
    preset_value = 32'hFFFF_FFFC;
    -> preset_wide;
    #0.2;
    foreach (wide_want[index])
      wide_want[index] = preset_value;
    checking = 1;
    for (int step = 0; step < 8; step++)
      next_cycle('1, '0);
    idle(2);
    foreach (wide_count[index])
      if (wide_count[index] !== 32'd4)
        fail($sformatf("count_%s %h after 8 events from fffffffc, expected 00000004", wide_name(index),
                       wide_count[index]));
  endtask

  // SEQUENCE
  initial begin
    ecc_taken[CORRECTED] = 0;
    ecc_taken[UNCORRECTABLE] = 0;

    // a falling edge, so that the asynchronous reset acts in four states
    #0.1;
    rst_n = 0;
    #0.1;
    checking = 1;
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1;
    idle(2);

    // first steps, one event of each kind alone, then all together
    for (int index = 0; index < WIDE; index++)
      next_cycle(WIDE'(1) << index, '0);
    next_cycle('0, 2'b01);
    idle(1);
    next_cycle('0, 2'b10);
    idle(1);
    next_cycle('1, 2'b11);
    idle(3);

    // at the rate of the drain, one ECC event every two cycles at most
    saturate(CORRECTED, 2, 4, "corrected at one event every two cycles");
    saturate(UNCORRECTABLE, 2, 1, "uncorrectable at one event every two cycles");

    // back-to-back events, faster than the drain can give them
    reset_block();
    ecc_run(CORRECTED, 'hFFF0, 1, 3);
    saturate(CORRECTED, 1, 3, "corrected back to back");
    saturate(UNCORRECTABLE, 1, 1, "uncorrectable back to back");

    // reset in the middle of counting
    ecc_run(UNCORRECTABLE, 5, 1, 1);
    reset_block();
    ecc_run(CORRECTED, 7, 2, 2);
    idle(2);
    if (ecc_count[CORRECTED] !== 16'd7 || ecc_count[UNCORRECTABLE] !== 16'd3)
      fail($sformatf("count_corrected %h and count_uncorrectable %h after 7 and 3 events from reset",
                     ecc_count[CORRECTED], ecc_count[UNCORRECTABLE]));

    wrap_wide();
    idle(4);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("COUNTERS PASS");
      $finish;
    end
    $display("COUNTERS FAIL");
    $fatal(1, "%0d mismatches", errors);
  end

  initial begin
    wait (cycle >= MAX_CYCLES);
    $display("COUNTERS FAIL");
    $fatal(1, "not finished after %0d cycles", MAX_CYCLES);
  end

endmodule
