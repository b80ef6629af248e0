// Metadata word layout, shared by the parser and the output stage

package hdrparse_pkg;
  // The addresses follow these fields: source, then destination, ADDRESS_BITS each.
  typedef struct packed {
    logic        truncated;
    logic        header_error;
    logic        checksum_error;
    logic        fragment;
    logic        udp;
    logic        tcp;
    logic        ipv6;
    logic        ipv4;
    logic        multicast;
    logic [1:0]  vlan_count;
    logic [11:0] vlan_inner;
    logic [11:0] vlan_outer;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    logic [7:0]  tcp_flags;
    logic [7:0]  protocol;
    logic [7:0]  payload_offset;
    logic [7:0]  l4_offset;
    logic [7:0]  l3_offset;
    logic [15:0] length;
  } meta_fields_t;

  localparam int FIELD_BITS = $bits(meta_fields_t);

  // Match key, three register words: ports, destination address, flags
  localparam int KEY_BITS = 96;
  localparam int KEY_FLAG_BITS = 28;
endpackage
