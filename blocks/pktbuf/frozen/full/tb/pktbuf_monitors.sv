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
// the previous one has fallen. A reset of the target's domain raises the
// acknowledge at once, and the register domain sees that only after its two
// synchronizer flops, so a request raised in the two clk_reg cycles after such
// a reset is let through. The reset value then answers it, which the
// specification allows: the read returns 0 and the copy leaves the defaults.
module pktbuf_handshake_check (
  input logic rst_n,
  input logic request,
  input logic ack
);
  string   where = $sformatf("%m");
  realtime raised, target_reset = -1.0e9, reg_period_ns = 12.8;

  initial void'($value$plusargs("reg_period_ns=%f", reg_period_ns));

  always @(negedge rst_n) target_reset = $realtime;

  always @(posedge request) begin
    raised = $realtime;
    #0.001;
    if (rst_n && ack && raised - target_reset > 2 * reg_period_ns) begin
      $display("BENCH FAIL %s: request raised while the acknowledge of the previous one is high (time %0t)", where, raised);
      $fatal(1, "pktbuf_handshake_check");
    end
  end
endmodule

// levels read across domains
bind pktbuf_port   pktbuf_level_check #(.NAME("flush_n"))      u_flush_check        (.clk(clk), .rst_n(rst_n), .level(flush_n));
bind pktbuf_egress pktbuf_level_check #(.NAME("flush_n"))      u_flush_check        (.clk(clk), .rst_n(rst_n), .level(flush_n));
bind pktbuf_regs   pktbuf_level_check #(.NAME("core_alive"))   u_core_alive_check   (.clk(clk), .rst_n(rst_n), .level(core_alive));
bind pktbuf_regs   pktbuf_level_check #(.NAME("egress_alive")) u_egress_alive_check (.clk(clk), .rst_n(rst_n), .level(egress_alive));

// configuration copies and counter reads
bind pktbuf_config_target pktbuf_handshake_check u_handshake_check (.rst_n(rst_n), .request(request), .ack(ack));
bind pktbuf_read_target   pktbuf_handshake_check u_handshake_check (.rst_n(rst_n), .request(request), .ack(ack));
