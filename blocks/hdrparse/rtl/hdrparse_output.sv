// Classification and output register
//
// The head of the FIFO is matched against every enabled rule at once, and the
// lowest-numbered rule that matches gives the class. Where none matches, the
// default class is used. The word, its class and the rule are loaded into the
// output register whenever it is empty or being taken.

module hdrparse_output
  import hdrparse_pkg::*;
#(
  parameter int NUM_RULES    = 8,
  parameter int ADDRESS_BITS = 128,
  localparam int META_BITS   = FIELD_BITS + 2 * ADDRESS_BITS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  fifo_empty,
  input  logic [META_BITS-1:0]                  fifo_data,
  output logic                                  fifo_pop,

  input  logic [NUM_RULES-1:0][KEY_BITS-1:0]    rule_value,
  input  logic [NUM_RULES-1:0][KEY_BITS-1:0]    rule_mask,
  input  logic [NUM_RULES-1:0]                  rule_enable,
  input  logic [NUM_RULES-1:0][7:0]             rule_class,
  input  logic [7:0]                            default_class,

  input  logic                                  out_ready,
  output logic                                  out_valid,
  output logic [META_BITS-1:0]                  out_meta,
  output logic [7:0]                            out_class,
  output logic                                  out_hit,
  output logic [3:0]                            out_rule
);
  meta_fields_t          fields;
  logic [KEY_BITS-1:0]   key;
  logic [NUM_RULES-1:0]  match;
  logic                  hit;
  logic [3:0]            rule;

  // key words: ports, destination address, flags
  assign fields = meta_fields_t'(fifo_data[FIELD_BITS-1:0]);
  assign key[31:0]  = {fields.src_port, fields.dst_port};
  assign key[63:32] = fifo_data[FIELD_BITS + ADDRESS_BITS +: 32];
  assign key[95:64] = {4'd0, fields.vlan_count != 2'd0, fields.multicast,
                       fields.checksum_error || fields.header_error || fields.truncated,
                       fields.fragment, fields.udp, fields.tcp, fields.ipv6, fields.ipv4,
                       fields.vlan_outer, fields.protocol};

  for (genvar n = 0; n < NUM_RULES; n++) begin : g_rule
    assign match[n] = rule_enable[n] && ((key ^ rule_value[n]) & rule_mask[n]) == '0;
  end

  always_comb begin
    hit  = 1'b0;
    rule = '0;
    for (int n = NUM_RULES - 1; n >= 0; n--)
      if (match[n]) begin
        hit  = 1'b1;
        rule = 4'(n);
      end
  end

  assign fifo_pop = !fifo_empty && (!out_valid || out_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                     out_valid <= 1'b0;
    else if (fifo_pop)              out_valid <= 1'b1;
    else if (out_ready)             out_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fifo_pop) begin
      out_meta  <= fifo_data;
      out_class <= hit ? rule_class[rule] : default_class;
      out_hit   <= hit;
      out_rule  <= rule;
    end
endmodule
