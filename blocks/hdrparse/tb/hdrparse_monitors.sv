`timescale 1ns/1ps
// Monitors and probes bound into hdrparse; tb.mk builds them with the bench

// Level crossing monitor
//
// A level that a running reader's flops sample may change only at a rising
// edge of the reader's clock. A change between edges can reach those flops on
// different sides of an edge, which zero-delay simulation hides, so the change
// itself fails the run. A time step is judged once it is over, so a change in
// the step in which the reader's reset asserts counts as in reset. Data that is
// used only at times (FIFO data while the FIFO is not empty) is judged when it
// is used at either end of the step.
module hdrparse_level_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "level"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] level,
  input logic             used
);
  realtime          step = -1.0;
  bit               edge_seen = 1'b0;
  logic [WIDTH-1:0] settled, current;
  logic             settled_used, current_used, current_rst_n;

  function automatic void close_step();
    if (current_rst_n === 1'b1 && !edge_seen && current !== settled
        && (settled_used === 1'b1 || current_used === 1'b1)) begin
      $display("BENCH FAIL %s changed at %0.3f ns between rising edges of its reader's clock, reader out of reset",
               NAME, step);
      $fatal(1, "hdrparse_tb");
    end
    settled      = current;
    settled_used = current_used;
  endfunction

  function automatic void note(bit rising);
    if ($realtime != step) begin
      if (step >= 0.0) close_step();
      step      = $realtime;
      edge_seen = 1'b0;
    end
    if (rising) edge_seen = 1'b1;
    current       = level;
    current_used  = used;
    current_rst_n = rst_n;
  endfunction

  always @(posedge clk) note(1'b1);
  always @(level or used or rst_n) note(1'b0);
endmodule

module hdrparse_fifo_probe (
  input logic meta_valid,
  input logic fifo_full,
  input logic fifo_empty
);
  always_comb begin
    hdrparse_probe::meta_valid = meta_valid;
    hdrparse_probe::fifo_full  = fifo_full;
    hdrparse_probe::fifo_empty = fifo_empty;
  end
endmodule

// levels that cross into running logic
bind hdrparse hdrparse_level_monitor #(.NAME("u_fifo.full")) u_full_monitor (
  .clk(clk_rx), .rst_n(rx_rst_n), .level(fifo_full), .used(1'b1)
);

bind hdrparse hdrparse_level_monitor #(.NAME("u_output.fifo_empty")) u_empty_monitor (
  .clk(out_clock), .rst_n(out_rst_n), .level(fifo_empty), .used(1'b1)
);

bind hdrparse hdrparse_level_monitor #(.WIDTH($bits(fifo_data)), .NAME("u_fifo.read_data")) u_data_monitor (
  .clk(out_clock), .rst_n(out_rst_n), .level(fifo_data), .used(!fifo_empty)
);

bind hdrparse hdrparse_fifo_probe u_fifo_probe (.meta_valid(meta_valid), .fifo_full(fifo_full), .fifo_empty(fifo_empty));
