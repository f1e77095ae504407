// Clock gate monitors at the macro clock pins, around a stimulus top that stays as it is.
`timescale 1ns/1ps

module gating_pin_monitor #(
  parameter string NAME = "pin"
) (
  input wire core_clk,     // clk_core at the block's port
  input wire scan_en,
  input wire watching,
  input wire idle,
  input wire gate_clk,
  input wire gate_enable,
  input wire test_enable,
  input wire macro_clk,
  input wire port_enable
);

  // PER CYCLE
  int   gate_edges = 0;
  int   macro_edges = 0;
  bit   macro_unknown = 0;
  logic macro_last = 1'bx;
  logic latched = 1'bx;
  logic port = 1'bx;

  // TOTALS
  longint cycles = 0;
  longint enabled = 0;
  longint edges = 0;
  longint port_cycles = 0;
  longint idle_cycles = 0;
  longint shift_cycles = 0;
  longint edge_violations = 0;
  longint enable_violations = 0;
  longint idle_violations = 0;
  longint unknown = 0;
  realtime first_edge = -1;
  realtime first_enable = -1;
  realtime first_idle = -1;
  realtime first_unknown = -1;

  // The latch of the cell is open while CLK is low, so the enable of a cycle is the one at the rising edge.
  always @(posedge gate_clk) begin
    gate_edges++;
    latched = gate_enable | test_enable;
    port = port_enable;
  end

  always @(macro_clk) begin
    if (macro_clk === 1'b1 && macro_last === 1'b0)
      macro_edges++;
    else if ($isunknown(macro_clk))
      macro_unknown = 1;
    macro_last = macro_clk;
  end

  // A cycle runs from one falling edge of clk_core to the next, so that its rising edge and the edges it
  // causes through zero-delay clock cells fall inside it.
  always @(negedge core_clk) begin
    if (watching && scan_en === 1'b1) begin
      shift_cycles++;
    end else if (watching) begin
      cycles++;
      edges += macro_edges;
      if (gate_edges != 1 || macro_unknown || $isunknown({scan_en, latched, port})) begin
        unknown++;
        if (first_unknown < 0) first_unknown = $realtime;
      end else begin
        if (latched) enabled++;
        if (port) port_cycles++;
        if (macro_edges != (latched ? 1 : 0)) begin
          edge_violations++;
          if (first_edge < 0) first_edge = $realtime;
        end
        if (port && !latched) begin
          enable_violations++;
          if (first_enable < 0) first_enable = $realtime;
        end
      end
      if (idle) begin
        idle_cycles++;
        if (macro_edges != 0) begin
          idle_violations++;
          if (first_idle < 0) first_idle = $realtime;
        end
      end
    end
    gate_edges = 0;
    macro_edges = 0;
    macro_unknown = 0;
  end

  // REPORT
  final begin
    $display("gating pin %s cycles %0d enabled %0d edges %0d port %0d idle %0d shift %0d violations edge %0d enable %0d idle %0d unknown %0d",
             NAME, cycles, enabled, edges, port_cycles, idle_cycles, shift_cycles, edge_violations,
             enable_violations, idle_violations, unknown);
    if (first_edge >= 0) $display("gating first edge %s %0.3f ns", NAME, first_edge);
    if (first_enable >= 0) $display("gating first enable %s %0.3f ns", NAME, first_enable);
    if (first_idle >= 0) $display("gating first idle %s %0.3f ns", NAME, first_idle);
    if (first_unknown >= 0) $display("gating first unknown %s %0.3f ns", NAME, first_unknown);
  end

endmodule

module gating_tb;

  `GATING_STIMULUS stimulus ();

  // WINDOW
  // Counting starts at the first rising edge of clk_core with rst_core_n low, once the reset has acted.
  bit  watching = 0;
  wire idle = `GATING_IDLE;

  always @(posedge `GATING_DUT.clk_core)
    if (`GATING_DUT.rst_core_n === 1'b0)
      watching <= 1'b1;

  // TIME-OUT
  longint limit_ns = 0;

  initial begin
    if ($value$plusargs("gating_limit_ns=%d", limit_ns)) begin
      #(limit_ns * 1ns);
      $display("gating time-out at %0d ns", limit_ns);
      $error("gating time-out");
      $finish;
    end
  end

  final $display("gating end %0.3f ns", $realtime);

  // MONITORS
  `include "gating_pins.svh"

endmodule
