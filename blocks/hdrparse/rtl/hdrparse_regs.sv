// Register bus: match table, default class, counters and status
//
// Every register lives in the output domain, so an access is answered in the
// cycle after the request is seen. The counters count words as they leave the
// output port.

module hdrparse_regs
  import hdrparse_pkg::*;
#(
  parameter int NUM_RULES  = 8,
  parameter int STAT_WIDTH = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               reg_req,
  input  logic                               reg_write,
  input  logic [7:0]                         reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic                               reg_ack,
  output logic [31:0]                        reg_rdata,

  input  logic                               rx_alive,
  input  logic                               sent,
  input  logic                               sent_error,
  input  logic                               sent_hit,
  input  logic [3:0]                         sent_rule,

  output logic [NUM_RULES-1:0][KEY_BITS-1:0] rule_value,
  output logic [NUM_RULES-1:0][KEY_BITS-1:0] rule_mask,
  output logic [NUM_RULES-1:0]               rule_enable,
  output logic [NUM_RULES-1:0][7:0]          rule_class,
  output logic [7:0]                         default_class
);
  localparam logic [KEY_BITS-1:0] KEY_USED = {{(KEY_BITS - 64 - KEY_FLAG_BITS){1'b0}}, {(64 + KEY_FLAG_BITS){1'b1}}};

  logic [STAT_WIDTH-1:0]                 packets, errors;
  logic [NUM_RULES-1:0][STAT_WIDTH-1:0]  hits;

  // address decode
  logic        access, rule_hit;
  logic [3:0]  rule;
  logic [2:0]  slot;
  logic [31:0] read_data;

  assign access   = reg_req && !reg_ack;
  assign rule     = reg_addr[6:3];
  assign slot     = reg_addr[2:0];
  assign rule_hit = reg_addr[7] && int'(rule) < NUM_RULES;

  always_comb begin
    read_data = '0;
    if (rule_hit)
      case (slot)
        3'd0, 3'd1, 3'd2: read_data = rule_value[rule][32*slot +: 32];
        3'd3, 3'd4, 3'd5: read_data = rule_mask[rule][32*(int'(slot) - 3) +: 32];
        3'd6:             read_data = {rule_enable[rule], 23'd0, rule_class[rule]};
        default:          read_data = 32'(hits[rule]);
      endcase
    else
      case (reg_addr)
        8'h00:   read_data = {31'd0, rx_alive};
        8'h01:   read_data = {24'd0, default_class};
        8'h02:   read_data = 32'(packets);
        8'h03:   read_data = 32'(errors);
        default: read_data = '0;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      if (access && !reg_write) reg_rdata <= read_data;
    end

  // match table and default class
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rule_value    <= '0;
      rule_mask     <= '0;
      rule_enable   <= '0;
      rule_class    <= '0;
      default_class <= '0;
    end else if (access && reg_write) begin
      for (int n = 0; n < NUM_RULES; n++)
        if (rule_hit && int'(rule) == n) begin
          for (int k = 0; k < 3; k++) begin
            if (int'(slot) == k)     rule_value[n][32*k +: 32] <= reg_wdata & KEY_USED[32*k +: 32];
            if (int'(slot) == k + 3) rule_mask[n][32*k +: 32]  <= reg_wdata & KEY_USED[32*k +: 32];
          end
          if (slot == 3'd6) begin
            rule_enable[n] <= reg_wdata[31];
            rule_class[n]  <= reg_wdata[7:0];
          end
        end
      if (reg_addr == 8'h01) default_class <= reg_wdata[7:0];
    end

  // counters, which wrap
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      packets <= '0;
      errors  <= '0;
      hits    <= '0;
    end else if (sent) begin
      packets <= packets + 1'b1;
      if (sent_error) errors <= errors + 1'b1;
      for (int n = 0; n < NUM_RULES; n++)
        if (sent_hit && int'(sent_rule) == n) hits[n] <= hits[n] + 1'b1;
    end
endmodule
