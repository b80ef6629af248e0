`timescale 1ns/1ps
// Checks bound into the RTL (tb.mk only, since they reach inside the design)

// A level that another domain drives must change only at a rising edge of the
// reader's clock while the reader is out of reset. Zero-delay simulation shows
// no race, so we flag the asynchronous change itself. The check runs 1 ps
// later, so that a reset asserted in the same time step counts as in reset.
module pktbuf_level_check #(
  parameter string NAME = "level"
) (
  input logic clk,
  input logic rst_n,
  input logic level
);
  string where = $sformatf("%m");
  realtime clock_rise = -1.0, previous_rise = -1.0, reset_rise = -1.0, changed;

  always @(posedge clk) begin
    previous_rise = clock_rise;
    clock_rise    = $realtime;
  end

  always @(posedge rst_n) reset_rise = $realtime;

  always @(level)
    if ($realtime > 0) begin
      changed = $realtime;
      #0.001;
      if (rst_n && reset_rise <= changed && clock_rise != changed && previous_rise != changed) begin
        $display("BENCH FAIL %s.%s went %0d between edges of its reader's clock (time %0t)", where, NAME, level, changed);
        $fatal(1, "pktbuf_level_check");
      end
    end
endmodule

// Four-phase handshake: a request rises only once the target's acknowledge of
// the previous one has fallen. Neither side's reset alone resets the
// handshake, so this holds across every reset but the one of both domains.
module pktbuf_handshake_check (
  input logic rst_n,
  input logic request,
  input logic ack
);
  string   where = $sformatf("%m");
  realtime raised;

  always @(posedge request) begin
    raised = $realtime;
    #0.001;
    if (rst_n && ack) begin
      $display("BENCH FAIL %s: request raised while the acknowledge of the previous one is high (time %0t)", where, raised);
      $fatal(1, "pktbuf_handshake_check");
    end
  end
endmodule

// A FIFO pointer that the other side samples changes only on an edge of its
// own clock, and only by one step while the other side runs. A clear or any
// other jump must wait until the other side is held.
module pktbuf_pointer_check #(
  parameter string NAME = "pointer",
  parameter int    BITS = 4
) (
  input logic            clk,
  input logic            other_running,
  input logic [BITS-1:0] gray
);
  string          where = $sformatf("%m");
  realtime        clock_rise = -1.0, changed;
  logic [BITS-1:0] previous = '0;

  function automatic logic [BITS-1:0] to_binary(logic [BITS-1:0] value);
    logic [BITS-1:0] result;
    result[BITS-1] = value[BITS-1];
    for (int i = BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  always @(posedge clk) clock_rise = $realtime;

  always @(gray) begin
    changed = $realtime;
    if (changed > 0 && clock_rise != changed) begin
      $display("BENCH FAIL %s.%s went from %h to %h between edges of its own clock (time %0t)", where, NAME, previous, gray, changed);
      $fatal(1, "pktbuf_pointer_check");
    end
    if (changed > 0 && other_running && to_binary(gray) != to_binary(previous) + 1'b1) begin
      $display("BENCH FAIL %s.%s jumped from %h to %h while the other side runs (time %0t)", where, NAME, previous, gray, changed);
      $fatal(1, "pktbuf_pointer_check");
    end
    previous = gray;
  end
endmodule

// The write side leaves a flush only once the egress framer is idle, so that
// no word of an earlier packet waits at the port when the next one is taken.
module pktbuf_release_check (
  input logic flush_n,
  input logic read_idle
);
  string where = $sformatf("%m");

  always @(posedge flush_n)
    if ($realtime > 0 && !read_idle) begin
      $display("BENCH FAIL %s: write side left its flush while the egress still holds a word of an earlier packet (time %0t)",
               where, $realtime);
      $fatal(1, "pktbuf_release_check");
    end
endmodule

// Once a FIFO side has left its flush, it is held again only for a reset of
// either domain that came after the release. The other side's reset reaches
// this side through two flops, so one that fell up to three of this side's
// edges before the release also counts. A side clears its pointers only while
// held, so a clear shows here as flush_n falling.
module pktbuf_reflush_check #(
  parameter string NAME = "side"
) (
  input logic clk,
  input logic own_rst_n,
  input logic other_rst_n,
  input logic flush_n
);
  string   where = $sformatf("%m");
  realtime released = -1.0, fell;
  bit      reset_since = 1'b1;
  int      edges_since_other = 1000;

  always @(posedge clk) if (edges_since_other < 1000) edges_since_other++;

  always @(negedge own_rst_n) reset_since = 1'b1;

  always @(negedge other_rst_n) begin
    reset_since       = 1'b1;
    edges_since_other = 0;
  end

  always @(posedge flush_n)
    if ($realtime > 0) begin
      released    = $realtime;
      reset_since = edges_since_other <= 3;
    end

  // 1 ps later, so that a reset in the same time step is seen first
  always @(negedge flush_n) begin
    fell = $realtime;
    #0.001;
    if (released >= 0.0 && !reset_since) begin
      $display("BENCH FAIL %s: %s entered a flush again with no reset since it left its flush at %0t (time %0t)",
               where, NAME, released, fell);
      $fatal(1, "pktbuf_reflush_check");
    end
  end
endmodule

// levels read across domains
bind pktbuf_port   pktbuf_level_check #(.NAME("flush_n"))      u_flush_check        (.clk(clk), .rst_n(rst_n), .level(flush_n));
bind pktbuf_egress pktbuf_level_check #(.NAME("flush_n"))      u_flush_check        (.clk(clk), .rst_n(rst_n), .level(flush_n));
bind pktbuf_regs   pktbuf_level_check #(.NAME("core_alive"))   u_core_alive_check   (.clk(clk), .rst_n(rst_n), .level(core_alive));
bind pktbuf_regs   pktbuf_level_check #(.NAME("egress_alive")) u_egress_alive_check (.clk(clk), .rst_n(rst_n), .level(egress_alive));

// FIFO pointers and the end of a flush
bind pktbuf_async_fifo pktbuf_pointer_check #(.NAME("write_gray"), .BITS(ADDR_BITS + 1)) u_write_gray_check (
  .clk(write_clk), .other_running(read_rst_n && read_flush_n), .gray(write_gray));
bind pktbuf_async_fifo pktbuf_pointer_check #(.NAME("read_gray"), .BITS(ADDR_BITS + 1)) u_read_gray_check (
  .clk(read_clk), .other_running(write_rst_n && write_flush_n), .gray(read_gray));
bind pktbuf_async_fifo pktbuf_release_check u_release_check (.flush_n(write_flush_n), .read_idle(read_idle));
bind pktbuf_async_fifo pktbuf_reflush_check #(.NAME("write side")) u_write_reflush_check (
  .clk(write_clk), .own_rst_n(write_rst_n), .other_rst_n(read_rst_n), .flush_n(write_flush_n));
bind pktbuf_async_fifo pktbuf_reflush_check #(.NAME("read side")) u_read_reflush_check (
  .clk(read_clk), .own_rst_n(read_rst_n), .other_rst_n(write_rst_n), .flush_n(read_flush_n));

// configuration copies and counter reads
bind pktbuf_config_target pktbuf_handshake_check u_handshake_check (.rst_n(handshake_rst_n), .request(request), .ack(ack));
bind pktbuf_read_target   pktbuf_handshake_check u_handshake_check (.rst_n(handshake_rst_n), .request(request), .ack(ack));
