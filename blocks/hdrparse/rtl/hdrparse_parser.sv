// Header parser pipeline
//
// The first stage reads the Ethernet header and up to two VLAN tags from the
// window and aligns the bytes from the L3 header on. The second decodes IPv4 or
// IPv6, sums the IPv4 header words and aligns the L4 header. The third decodes
// TCP or UDP, checks the lengths against the frame and assembles the metadata
// word. Each stage holds its word while the next one is full.

module hdrparse_parser
  import hdrparse_pkg::*;
#(
  parameter int WINDOW_BYTES = 96,
  parameter int ADDRESS_BITS = 128,
  localparam int META_BITS   = FIELD_BITS + 2 * ADDRESS_BITS
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      pending,
  input  logic [WINDOW_BYTES*8-1:0] window,
  input  logic [15:0]               length,
  output logic                      take,
  output logic                      busy,

  output logic                      meta_valid,
  output logic [META_BITS-1:0]      meta,
  input  logic                      meta_taken
);
  localparam int REGION_BYTES = WINDOW_BYTES - 22;
  localparam int L4_BYTES     = 14;
  localparam int SUM_WORDS    = 30;

  function automatic logic [15:0] word16(input logic [7:0] high, input logic [7:0] low);
    return {high, low};
  endfunction

  // stage handshakes
  logic s1_valid, s2_valid, s3_valid, s1_load, s2_load, s3_load;

  assign s3_load = s2_valid && (!s3_valid || meta_taken);
  assign s2_load = s1_valid && (!s2_valid || s3_load);
  assign s1_load = pending && (!s1_valid || s2_load);

  assign take       = s1_load;
  assign busy       = s1_valid;
  assign meta_valid = s3_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load || (s1_valid && !s2_load);
      s2_valid <= s2_load || (s2_valid && !s3_load);
      s3_valid <= s3_load || (s3_valid && !meta_taken);
    end

  // stage 1: Ethernet header and VLAN tags
  logic [7:0]  w [WINDOW_BYTES];
  logic [7:0]  l3_first;
  logic [15:0] type0, type1, type2, ethertype;
  logic        tag1, tag2;

  for (genvar i = 0; i < WINDOW_BYTES; i++) begin : g_window
    assign w[i] = window[i*8 +: 8];
  end

  assign type0     = word16(w[12], w[13]);
  assign type1     = word16(w[16], w[17]);
  assign type2     = word16(w[20], w[21]);
  assign tag1      = type0 == 16'h8100 || type0 == 16'h88A8;
  assign tag2      = tag1 && type1 == 16'h8100;
  assign ethertype = tag2 ? type2 : tag1 ? type1 : type0;
  assign l3_first  = tag2 ? w[22] : tag1 ? w[18] : w[14];

  logic [15:0] s1_length;
  logic [SUM_WORDS-1:0] s1_sum_enable;
  logic [1:0]  s1_vlan_count;
  logic [11:0] s1_vlan_outer, s1_vlan_inner;
  logic        s1_multicast, s1_ipv4, s1_ipv6;
  logic [7:0]  s1_region [REGION_BYTES];

  always_ff @(posedge clk)
    if (s1_load) begin
      s1_length     <= length;
      s1_vlan_count <= tag2 ? 2'd2 : tag1 ? 2'd1 : 2'd0;
      s1_vlan_outer <= tag1 ? {w[14][3:0], w[15]} : 12'd0;
      s1_vlan_inner <= tag2 ? {w[18][3:0], w[19]} : 12'd0;
      s1_multicast  <= w[0][0];
      s1_ipv4       <= ethertype == 16'h0800;
      s1_ipv6       <= ethertype == 16'h86DD;
      // the IPv4 header words that the checksum covers, decoded a stage early
      for (int i = 0; i < SUM_WORDS; i++)
        s1_sum_enable[i] <= i < 2 * int'(l3_first[3:0]);
      for (int i = 0; i < REGION_BYTES; i++)
        s1_region[i] <= tag2 ? w[22 + i] : tag1 ? w[18 + i] : w[14 + i];
    end

  // stage 2: IPv4 or IPv6 header
  logic [7:0]              r [REGION_BYTES];
  logic [3:0]              version, ihl;
  logic                    v4_error, header_error;
  logic [5:0]              header_length;
  logic [3:0]              l4_select;
  logic [16:0]             stated_length;
  logic [12:0]             fragment_offset;
  logic [ADDRESS_BITS-1:0] src_addr, dst_addr;
  logic [127:0]            v6_src, v6_dst;

  assign r = s1_region;
  assign version         = r[0][7:4];
  assign ihl             = r[0][3:0];
  assign v4_error        = version != 4'd4 || ihl < 4'd5;
  assign header_error    = s1_ipv4 ? v4_error : s1_ipv6 && version != 4'd6;
  assign fragment_offset = {r[6][4:0], r[7]};

  // A bad IPv4 header is taken as 20 bytes long, and a frame with no IP header
  // gets a header length of zero.
  always_comb begin
    if (s1_ipv6)       header_length = 6'd40;
    else if (!s1_ipv4) header_length = 6'd0;
    else if (v4_error) header_length = 6'd20;
    else               header_length = {ihl, 2'b00};
    l4_select = header_length == 6'd0 ? 4'd0 : 4'(header_length[5:2] - 4'd5);
  end

  assign stated_length = s1_ipv4 ? {1'b0, word16(r[2], r[3])}
                       : 17'd40 + 17'(word16(r[4], r[5]));

  // IPv4 header checksum, first half: the header words are reduced to two rows
  // by carry-save adders. Written as plain logic, because synthesis turns a
  // sum of many terms into a chain of adders.
  logic [20:0] sum_rows [2];

  always_comb begin
    logic [20:0] rows [SUM_WORDS];
    int          count, next;
    for (int i = 0; i < SUM_WORDS; i++)
      rows[i] = s1_sum_enable[i] ? 21'(word16(r[2*i], r[2*i + 1])) : 21'd0;
    count = SUM_WORDS;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i = i + 3) begin
        logic [20:0] a, b, c;
        a = rows[i];
        b = rows[i + 1];
        c = rows[i + 2];
        rows[next]     = a ^ b ^ c;
        rows[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        next = next + 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        rows[next] = rows[i];
        next = next + 1;
      end
      count = next;
    end
    sum_rows[0] = rows[0];
    sum_rows[1] = rows[1];
  end

  for (genvar i = 0; i < 16; i++) begin : g_v6_address
    assign v6_src[127 - 8*i -: 8] = r[8 + i];
    assign v6_dst[127 - 8*i -: 8] = r[24 + i];
  end

  // A narrow address carries an IPv6 address folded by XOR of its 32-bit words.
  if (ADDRESS_BITS >= 128) begin : g_full_address
    assign src_addr = s1_ipv4 ? ADDRESS_BITS'({r[12], r[13], r[14], r[15]}) : s1_ipv6 ? ADDRESS_BITS'(v6_src) : '0;
    assign dst_addr = s1_ipv4 ? ADDRESS_BITS'({r[16], r[17], r[18], r[19]}) : s1_ipv6 ? ADDRESS_BITS'(v6_dst) : '0;
  end else begin : g_folded_address
    assign src_addr = s1_ipv4 ? {r[12], r[13], r[14], r[15]}
                    : s1_ipv6 ? v6_src[127:96] ^ v6_src[95:64] ^ v6_src[63:32] ^ v6_src[31:0] : '0;
    assign dst_addr = s1_ipv4 ? {r[16], r[17], r[18], r[19]}
                    : s1_ipv6 ? v6_dst[127:96] ^ v6_dst[95:64] ^ v6_dst[63:32] ^ v6_dst[31:0] : '0;
  end

  logic [15:0]             s2_length;
  logic [1:0]              s2_vlan_count;
  logic [11:0]             s2_vlan_outer, s2_vlan_inner;
  logic                    s2_multicast, s2_ipv4, s2_ipv6, s2_header_error, s2_fragment, s2_later_fragment;
  logic [5:0]              s2_header_length;
  logic [16:0]             s2_stated_length;
  logic [7:0]              s2_protocol;
  logic [20:0]             s2_sum_rows [2];
  logic [ADDRESS_BITS-1:0] s2_src_addr, s2_dst_addr;
  logic [7:0]              s2_l4 [L4_BYTES];

  always_ff @(posedge clk)
    if (s2_load) begin
      s2_length         <= s1_length;
      s2_vlan_count     <= s1_vlan_count;
      s2_vlan_outer     <= s1_vlan_outer;
      s2_vlan_inner     <= s1_vlan_inner;
      s2_multicast      <= s1_multicast;
      s2_ipv4           <= s1_ipv4;
      s2_ipv6           <= s1_ipv6;
      s2_header_error   <= header_error;
      s2_header_length  <= header_length;
      s2_stated_length  <= stated_length;
      s2_protocol       <= s1_ipv4 ? r[9] : s1_ipv6 ? r[6] : 8'd0;
      s2_fragment       <= s1_ipv4 && (r[6][5] || fragment_offset != '0);
      s2_later_fragment <= s1_ipv4 && fragment_offset != '0;
      s2_sum_rows       <= sum_rows;
      s2_src_addr       <= src_addr;
      s2_dst_addr       <= dst_addr;
      for (int j = 0; j < L4_BYTES; j++)
        s2_l4[j] <= r[20 + 4 * int'(l4_select) + j];
    end

  // stage 3: TCP or UDP header, length checks and the metadata word
  meta_fields_t fields;
  logic [7:0]   l3_offset, l4_offset, l4_length;
  logic [20:0]  checksum_sum;
  logic         checksum_good;
  logic         ip, l3_complete, parse_l4, tcp, udp, tcp_error;
  logic [3:0]   data_offset;

  assign ip            = s2_ipv4 || s2_ipv6;
  assign l3_offset     = 8'd14 + {4'd0, s2_vlan_count, 2'b00};
  assign l4_offset     = l3_offset + {2'b00, s2_header_length};
  assign l3_complete   = s2_length >= 16'(l4_offset);
  // Checksum, second half. The folded ones' complement sum is 0xFFFF exactly
  // when the plain sum is a non-zero multiple of 0xFFFF, which takes 30
  // comparisons instead of two carry chains.
  always_comb begin
    checksum_sum  = s2_sum_rows[0] + s2_sum_rows[1];
    checksum_good = 1'b0;
    for (int k = 1; k <= SUM_WORDS; k++)
      if (checksum_sum == 21'(k * 32'hFFFF)) checksum_good = 1'b1;
  end
  assign parse_l4      = ip && !s2_header_error && l3_complete && !s2_later_fragment;
  assign tcp           = parse_l4 && s2_protocol == 8'd6;
  assign udp           = parse_l4 && s2_protocol == 8'd17;
  assign data_offset   = s2_l4[12][7:4];
  assign tcp_error     = tcp && data_offset < 4'd5;

  always_comb begin
    if (tcp)      l4_length = tcp_error ? 8'd20 : {2'b00, data_offset, 2'b00};
    else if (udp) l4_length = 8'd8;
    else          l4_length = 8'd0;
  end

  always_comb begin
    fields                = '0;
    fields.length         = s2_length;
    fields.l3_offset      = l3_offset;
    fields.l4_offset      = l4_offset;
    fields.payload_offset = l4_offset + l4_length;
    fields.protocol       = s2_protocol;
    fields.tcp_flags      = tcp ? s2_l4[13] : 8'd0;
    fields.src_port       = tcp || udp ? word16(s2_l4[0], s2_l4[1]) : 16'd0;
    fields.dst_port       = tcp || udp ? word16(s2_l4[2], s2_l4[3]) : 16'd0;
    fields.vlan_outer     = s2_vlan_outer;
    fields.vlan_inner     = s2_vlan_inner;
    fields.vlan_count     = s2_vlan_count;
    fields.multicast      = s2_multicast;
    fields.ipv4           = s2_ipv4;
    fields.ipv6           = s2_ipv6;
    fields.tcp            = tcp;
    fields.udp            = udp;
    fields.fragment       = s2_fragment;
    fields.checksum_error = s2_ipv4 && !s2_header_error && l3_complete && !checksum_good;
    fields.header_error   = s2_header_error || tcp_error;
    fields.truncated      = s2_length < 16'(l3_offset)
                            || (ip && !l3_complete)
                            || (ip && !s2_header_error && 17'(s2_length) < 17'(l3_offset) + s2_stated_length)
                            || ((tcp || udp) && s2_length < 16'(l4_offset) + 16'(l4_length));
  end

  always_ff @(posedge clk)
    if (s3_load) meta <= {s2_dst_addr, s2_src_addr, fields};
endmodule
