`timescale 1ns/1ps
// Self-checking testbench for hdrparse, with a reference model of the parser and the match table

// FIFO status that tb/hdrparse_monitors.sv copies out of the design, for the runs that time a reset to it. Sign-off's
// copy of the bench is built without that file and does not run them.
package hdrparse_probe;
  logic meta_valid, fifo_full, fifo_empty;
endpackage

module hdrparse_tb;
  import hdrparse_pkg::*;

`ifdef HDRPARSE_REDUCED
  localparam int DATA_BYTES   = 4;
  localparam int NUM_RULES    = 2;
  localparam int ADDRESS_BITS = 32;
  localparam int STAT_WIDTH   = 12;
`else
  localparam int DATA_BYTES   = 8;
  localparam int NUM_RULES    = 8;
  localparam int ADDRESS_BITS = 128;
  localparam int STAT_WIDTH   = 16;
`endif
  localparam int EMPTY_BITS = $clog2(DATA_BYTES);
  localparam int META_BITS  = FIELD_BITS + 2 * ADDRESS_BITS;
  localparam int MAX_FRAME  = 256;
  localparam int FIFO_DEPTH = 4;

  // run options
  string test = "traffic";
  int    seed = 1;
  real   period_ns = 5.0;
  bit    drift = 1'b0;
  bit    verbose = 1'b0;
  bit    passed = 1'b0;

  // Clocks. clk_out starts with an odd phase offset, and in drifting runs its
  // period sweeps slowly between 80% and 120% of the nominal value.
  logic   clk_rx = 1'b0, clk_out = 1'b0;
  real    out_nominal = 5.0, out_period, out_step;
  longint rx_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_rx = ~clk_rx;
  end

  initial begin
    void'($value$plusargs("out_period_ns=%f", out_nominal));
    out_period = out_nominal;
    out_step   = out_nominal / 2000.0;
    #1.37;
    forever begin
      #(out_period / 2.0) clk_out = 1'b1;
      #(out_period / 2.0) clk_out = 1'b0;
      if (drift) begin
        out_period += out_step;
        if (out_period > 1.2 * out_nominal || out_period < 0.8 * out_nominal) out_step = -out_step;
      end
    end
  end

  int held_cycles = 0;

  always @(posedge clk_rx) begin
    rx_cycles++;
    if (in_valid && !in_ready && rst_rx_n) held_cycles++;
  end

  // design under test
  logic                    rst_rx_n = 1'b1, rst_out_n = 1'b1, out_clk_sel = 1'b0, out_phase;
  logic                    in_valid = 1'b0, in_ready, in_sop = 1'b0, in_eop = 1'b0;
  logic [EMPTY_BITS-1:0]   in_empty = '0;
  logic [DATA_BYTES*8-1:0] in_data = '0;
  logic                    out_valid, out_ready = 1'b0, out_hit;
  logic [META_BITS-1:0]    out_meta;
  logic [7:0]              out_class;
  logic [3:0]              out_rule;
  logic                    reg_req = 1'b0, reg_write = 1'b0, reg_ack;
  logic [7:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0, reg_rdata;

  hdrparse dut (.*);

  // failure and watchdog
  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, time %0t)", message, test, $time);
    $fatal(1, "hdrparse_tb");
  endtask

  // Mode 1 is supported only with clk_out's period more than half and less than
  // twice clk_rx's. A drifting clk_out is judged at its extremes, which overshoot
  // 80% and 120% by up to one step.
  task automatic check_clocks();
    real   spread  = drift ? (out_step < 0.0 ? -out_step : out_step) : 0.0;
    real   low     = drift ? 0.8 * out_nominal - spread : out_nominal;
    real   high    = drift ? 1.2 * out_nominal + spread : out_nominal;
    string periods = drift ? $sformatf("%0.3f to %0.3f ns", low, high) : $sformatf("%0.3f ns", low);
    if (!out_clk_sel && (low <= 0.5 * period_ns || high >= 2.0 * period_ns))
      fail({$sformatf("clk_out period of %s is outside the range of mode 1 for clk_rx at %0.3f ns: ", periods,
                      period_ns),
            $sformatf("it must be more than %0.3f and less than %0.3f ns", 0.5 * period_ns, 2.0 * period_ns)});
  endtask

  initial begin
    #(3ms);
    fail("watchdog expired");
  end

  // Frame under construction. The reference model reads it as the parser does:
  // bytes past the end of the frame read as zero.
  logic [7:0] frame [MAX_FRAME];
  int         frame_length;

  function automatic logic [7:0] byte_at(int index);
    return index < frame_length ? frame[index] : 8'h00;
  endfunction

  function automatic logic [15:0] be16(int index);
    return {byte_at(index), byte_at(index + 1)};
  endfunction

  function automatic logic [31:0] be32(int index);
    return {be16(index), be16(index + 2)};
  endfunction

  function automatic logic [127:0] be128(int index);
    return {be32(index), be32(index + 4), be32(index + 8), be32(index + 12)};
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] v6_address(int index);
    logic [127:0] value = be128(index);
    if (ADDRESS_BITS >= 128) return ADDRESS_BITS'(value);
    return ADDRESS_BITS'(value[127:96] ^ value[95:64] ^ value[63:32] ^ value[31:0]);
  endfunction

  // reference parser
  function automatic logic [META_BITS-1:0] model_meta();
    meta_fields_t            m = '0;
    logic [ADDRESS_BITS-1:0] src = '0, dst = '0;
    logic [15:0]             ethertype;
    logic [12:0]             fragment_offset;
    logic [31:0]             sum;
    logic [7:0]              first, flags;
    int                      l3, l4, header_length = 0, stated = 0, l4_length = 0, ihl = 0;
    bit                      ipv4, ipv6, ip, header_error = 0, complete, parse, tcp_error = 0, later = 0;

    l3        = 14;
    ethertype = be16(12);
    if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
      m.vlan_count = 2'd1;
      m.vlan_outer = be16(14) & 16'h0FFF;
      ethertype    = be16(16);
      l3           = 18;
      if (ethertype == 16'h8100) begin
        m.vlan_count = 2'd2;
        m.vlan_inner = be16(18) & 16'h0FFF;
        ethertype    = be16(20);
        l3           = 22;
      end
    end
    m.length    = 16'(frame_length);
    m.l3_offset = 8'(l3);
    first       = byte_at(0);
    m.multicast = first[0];
    ipv4 = ethertype == 16'h0800;
    ipv6 = ethertype == 16'h86DD;
    ip   = ipv4 || ipv6;
    m.ipv4 = ipv4;
    m.ipv6 = ipv6;

    first = byte_at(l3);
    if (ipv4) begin
      ihl             = int'(first[3:0]);
      header_error    = first[7:4] != 4'd4 || ihl < 5;
      header_length   = header_error ? 20 : 4 * ihl;
      stated          = int'(be16(l3 + 2));
      m.protocol      = byte_at(l3 + 9);
      fragment_offset = 13'(be16(l3 + 6));
      flags           = byte_at(l3 + 6);
      m.fragment      = flags[5] || fragment_offset != 0;
      later           = fragment_offset != 0;
      src             = ADDRESS_BITS'(be32(l3 + 12));
      dst             = ADDRESS_BITS'(be32(l3 + 16));
    end else if (ipv6) begin
      header_error  = first[7:4] != 4'd6;
      header_length = 40;
      stated        = 40 + int'(be16(l3 + 4));
      m.protocol    = byte_at(l3 + 6);
      src           = v6_address(l3 + 8);
      dst           = v6_address(l3 + 24);
    end

    l4          = l3 + header_length;
    m.l4_offset = 8'(l4);
    complete    = frame_length >= l4;

    if (ipv4 && !header_error && complete) begin
      sum = 0;
      for (int i = 0; i < 2 * ihl; i++) sum += 32'(be16(l3 + 2 * i));
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      m.checksum_error = sum != 32'hFFFF;
    end

    parse = ip && !header_error && complete && !later;
    m.tcp = parse && m.protocol == 8'd6;
    m.udp = parse && m.protocol == 8'd17;
    if (m.tcp) begin
      int data_offset = int'(byte_at(l4 + 12) >> 4);
      tcp_error   = data_offset < 5;
      l4_length   = tcp_error ? 20 : 4 * data_offset;
      m.tcp_flags = byte_at(l4 + 13);
    end else if (m.udp) begin
      l4_length = 8;
    end
    if (m.tcp || m.udp) begin
      m.src_port = be16(l4);
      m.dst_port = be16(l4 + 2);
    end
    m.payload_offset = 8'(l4 + l4_length);
    m.header_error   = header_error || tcp_error;
    m.truncated      = frame_length < l3
                       || (ip && !complete)
                       || (ip && !header_error && frame_length < l3 + stated)
                       || ((m.tcp || m.udp) && frame_length < l4 + l4_length);
    return {dst, src, m};
  endfunction

  // reference match table
  logic [31:0] table_value [NUM_RULES][3];
  logic [31:0] table_mask [NUM_RULES][3];
  logic [31:0] table_action [NUM_RULES];
  logic [7:0]  table_default = 8'd0;

  function automatic void table_reset();
    for (int n = 0; n < NUM_RULES; n++) begin
      for (int k = 0; k < 3; k++) begin
        table_value[n][k] = '0;
        table_mask[n][k]  = '0;
      end
      table_action[n] = '0;
    end
    table_default = 8'd0;
  endfunction

  function automatic logic [95:0] key_of(logic [META_BITS-1:0] meta);
    meta_fields_t m = meta_fields_t'(meta[FIELD_BITS-1:0]);
    logic [31:0]  address = meta[FIELD_BITS + ADDRESS_BITS +: 32];
    logic [31:0]  flags = {4'd0, m.vlan_count != 0, m.multicast,
                           m.checksum_error || m.header_error || m.truncated,
                           m.fragment, m.udp, m.tcp, m.ipv6, m.ipv4, m.vlan_outer, m.protocol};
    return {flags, address, m.src_port, m.dst_port};
  endfunction

  function automatic int match_rule(logic [META_BITS-1:0] meta);
    logic [95:0] key = key_of(meta);
    for (int n = 0; n < NUM_RULES; n++) begin
      bit hit = table_action[n][31];
      for (int k = 0; k < 3; k++)
        if (((key[32*k +: 32] ^ table_value[n][k]) & table_mask[n][k]) != 0) hit = 1'b0;
      if (hit) return n;
    end
    return -1;
  endfunction

  // Expected words, in order. A reset makes every outstanding one optional.
  // Words can be identical (short frames that are not IP, say), so a word that
  // follows a reset may match an optional entry or a later one. Every position
  // that stays possible is kept in candidates, as offsets into the queue, with
  // the reset group of the word last received on that path.
  //
  // An output reset loses the words in the FIFO and the output register and
  // keeps the parser's, so its group may lose only a prefix of at most
  // FIFO_DEPTH + 1 words, and none once one of its words has come out. A
  // receive reset (group 0) may lose any of them.
  typedef struct packed {
    logic                 optional;
    logic [15:0]          group;
    logic [7:0]           index;
    logic [META_BITS-1:0] meta;
  } expected_t;

  expected_t expected [$];
  int        candidates [$] = '{0};
  int        candidate_groups [$] = '{0};
  int        reset_groups = 0;
  int        model_packets = 0, model_errors = 0;
  int        model_hits [NUM_RULES];
  int        received = 0, lost_to_reset = 0, rule_hits = 0, sent_frames = 0;
  int        rx_epoch = 0;
  bit        judged = 1'b0, rx_resetting = 1'b0, out_resetting = 1'b0;

  function automatic void make_optional(bit output_reset);
    int index = 0;
    reset_groups++;
    foreach (expected[i])
      if (!output_reset) begin
        expected[i].optional = 1'b1;
        expected[i].group    = '0;
      end else if (!expected[i].optional || expected[i].group != 0) begin
        expected[i].optional = 1'b1;
        expected[i].group    = 16'(reset_groups);
        expected[i].index    = 8'(index < 255 ? index : 255);
        index++;
      end
  endfunction

  function automatic bit may_skip(expected_t entry, int last_group);
    if (!entry.optional) return 1'b0;
    if (entry.group == 0) return 1'b1;
    return int'(entry.group) != last_group && entry.index <= FIFO_DEPTH;
  endfunction

  // whether some position may skip every word after it
  function automatic bit all_delivered();
    foreach (candidates[c]) begin
      bit done = 1'b1;
      for (int i = candidates[c]; i < expected.size() && done; i++)
        if (!may_skip(expected[i], candidate_groups[c])) done = 1'b0;
      if (done) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string describe(logic [META_BITS-1:0] meta);
    meta_fields_t m = meta_fields_t'(meta[FIELD_BITS-1:0]);
    return $sformatf("len %0d l3 %0d l4 %0d pay %0d proto %0d flags %h ports %0d>%0d vlan %0d/%h/%h mc %b v4 %b v6 %b tcp %b udp %b frag %b err %b%b%b src %h dst %h",
                     m.length, m.l3_offset, m.l4_offset, m.payload_offset, m.protocol, m.tcp_flags,
                     m.src_port, m.dst_port, m.vlan_count, m.vlan_outer, m.vlan_inner, m.multicast, m.ipv4,
                     m.ipv6, m.tcp, m.udp, m.fragment, m.truncated, m.header_error, m.checksum_error,
                     meta[FIELD_BITS +: ADDRESS_BITS], meta[FIELD_BITS + ADDRESS_BITS +: ADDRESS_BITS]);
  endfunction

  // words that leave during a double-reset sweep, judged by the sweep itself
  bit                   sweeping = 1'b0;
  logic [META_BITS-1:0] sweep_words [$];

  task automatic receive_word();
    int rule;
    meta_fields_t m = meta_fields_t'(out_meta[FIELD_BITS-1:0]);
    if (sweeping) begin
      sweep_words.push_back(out_meta);
      received++;
      return;
    end
    begin
      int next [$], next_groups [$];
      foreach (candidates[c])
        for (int j = candidates[c]; j < expected.size(); j++) begin
          if (expected[j].meta == out_meta && !(j + 1 inside {next})) begin
            int k = 0;
            while (k < next.size() && next[k] < j + 1) k++;
            next.insert(k, j + 1);
            next_groups.insert(k, int'(expected[j].group));
          end
          if (!may_skip(expected[j], candidate_groups[c])) break;
        end
      if (next.size() == 0) begin
        if (verbose)
          foreach (expected[i]) if (i < 8) $display("  queue %0d optional %b %s", i, expected[i].optional,
                                                    describe(expected[i].meta));
        if (expected.size() == 0) fail({"unexpected word: ", describe(out_meta)});
        fail({"metadata\n  got      ", describe(out_meta), "\n  expected ", describe(expected[candidates[0]].meta)});
      end
      lost_to_reset += next[0] - 1;
      repeat (next[0]) void'(expected.pop_front());
      candidates.delete();
      foreach (next[i]) candidates.push_back(next[i] - next[0]);
      candidate_groups = next_groups;
    end

    rule = match_rule(out_meta);
    if (out_hit !== (rule >= 0) || int'(out_rule) != (rule >= 0 ? rule : 0)
        || out_class !== (rule >= 0 ? table_action[rule][7:0] : table_default))
      fail($sformatf("class %0d hit %b rule %0d, expected rule %0d (%s)", out_class, out_hit, out_rule, rule,
                     describe(out_meta)));
    if (verbose) $display("%t received %s class %0d rule %0d", $time, describe(out_meta), out_class, rule);

    received++;
    model_packets++;
    if (m.checksum_error || m.header_error || m.truncated) model_errors++;
    if (rule >= 0) begin
      model_hits[rule]++;
      rule_hits++;
    end
  endtask

  // Receivers. In mode 2 the receiver runs on clk_rx alone: on an edge that
  // ends a cycle with out_phase high it samples the port and sets out_ready for
  // the next divided-clock edge, where the transfer then takes place.
  int stall_percent = 20;

  always @(posedge clk_out)
    if (!out_clk_sel && judged) begin
      if (out_valid && out_ready) receive_word();
      @(negedge clk_out);
      out_ready = out_resetting || $urandom_range(99) >= stall_percent;
    end

  always @(posedge clk_rx)
    if (out_clk_sel && judged && out_phase) begin
      bit ready;
      ready = out_resetting || $urandom_range(99) >= stall_percent;
      if (out_valid && ready) receive_word();
      @(negedge clk_rx);
      out_ready = ready;
    end

  // No port accepts a transfer while the logic behind it is in reset.
  always @(posedge clk_rx)
    if (judged && !rst_rx_n && in_ready) fail("in_ready high during receive reset");

  always @(posedge clk_rx or posedge clk_out)
    if (judged && !rst_out_n && (out_valid || reg_ack)) fail("out_valid or reg_ack high during output reset");

  // register bus, driven from clk_rx and out_phase in mode 2
  task automatic bus_sample();
    if (out_clk_sel) begin
      do @(posedge clk_rx); while (!out_phase);
    end else begin
      @(posedge clk_out);
    end
  endtask

  task automatic bus_drive();
    if (out_clk_sel) begin
      bus_sample();
      @(negedge clk_rx);
    end else begin
      @(negedge clk_out);
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int wait_cycles = 0;
    bus_drive();
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      bus_sample();
      if (++wait_cycles > 500) fail($sformatf("no ack for register %h", address));
    end while (!reg_ack);
    result = reg_rdata;
    if (out_clk_sel) @(negedge clk_rx);
    else             @(negedge clk_out);
    reg_req = 1'b0;

    // read data stays until the next read
    bus_sample();
    if (reg_rdata !== result) fail($sformatf("read data %h not held after register %h", result, address));
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] result;
    reg_access(1'b0, address, '0, result);
    if (result !== value) fail($sformatf("%s: register %h read %h, expected %h", what, address, result, value));
  endtask

  function automatic logic [7:0] rule_address(int rule, int slot);
    return 8'h80 + 8'(8 * rule + slot);
  endfunction

  function automatic logic [31:0] wrap(int value);
    return 32'(value) & ((32'd1 << STAT_WIDTH) - 1);
  endfunction

  task automatic write_rule(int rule, logic [31:0] value [3], logic [31:0] mask [3], logic [31:0] action);
    for (int k = 0; k < 3; k++) begin
      reg_write_word(rule_address(rule, k), value[k]);
      reg_write_word(rule_address(rule, 3 + k), mask[k]);
      table_value[rule][k] = value[k] & (k == 2 ? 32'h0FFF_FFFF : 32'hFFFF_FFFF);
      table_mask[rule][k]  = mask[k] & (k == 2 ? 32'h0FFF_FFFF : 32'hFFFF_FFFF);
    end
    reg_write_word(rule_address(rule, 6), action);
    table_action[rule] = action & 32'h8000_00FF;
    if (verbose) $display("rule %0d value %h %h %h mask %h %h %h action %h", rule, table_value[rule][0],
                          table_value[rule][1], table_value[rule][2], table_mask[rule][0], table_mask[rule][1],
                          table_mask[rule][2], table_action[rule]);
  endtask

  task automatic check_counters();
    reg_check(8'h02, wrap(model_packets), "packets");
    reg_check(8'h03, wrap(model_errors), "errors");
    for (int n = 0; n < NUM_RULES; n++) reg_check(rule_address(n, 7), wrap(model_hits[n]), "rule hits");
  endtask

  task automatic check_defaults();
    reg_check(8'h01, 32'h0, "default class");
    for (int n = 0; n < NUM_RULES; n++)
      for (int slot = 0; slot < 7; slot++) reg_check(rule_address(n, slot), 32'h0, "rule default");
  endtask

  // Traffic pools. Ports and addresses are drawn from small sets half of the
  // time, so that rules built from the same sets match often.
  logic [15:0] port_pool [4] = '{16'd80, 16'd443, 16'd53, 16'd4789};
  logic [31:0] address_pool [4] = '{32'h0A00_0001, 32'h0A00_0002, 32'hC0A8_0101, 32'hAC10_0005};
  logic [7:0]  protocol_pool [4] = '{8'd6, 8'd17, 8'd1, 8'd58};

  // traffic knobs, in percent
  int gap_percent = 20, short_percent = 8, stray_percent = 4, abandon_percent = 3;
  int bad_checksum_percent = 8, bad_header_percent = 4;

  function automatic void put(int index, logic [7:0] value);
    if (index < MAX_FRAME) frame[index] = value;
  endfunction

  function automatic void put16(int index, logic [15:0] value);
    put(index, value[15:8]);
    put(index + 1, value[7:0]);
  endfunction

  function automatic void put32(int index, logic [31:0] value);
    put16(index, value[31:16]);
    put16(index + 2, value[15:0]);
  endfunction

  function automatic logic [15:0] pick_port();
    return $urandom_range(1) ? port_pool[$urandom_range(3)] : 16'($urandom);
  endfunction

  function automatic logic [31:0] pick_address();
    return $urandom_range(1) ? address_pool[$urandom_range(3)] : $urandom;
  endfunction

  // Ethernet, up to three tags, IPv4 with options, IPv6, TCP, UDP and others,
  // with the bad lengths, checksums and versions mixed in
  task automatic build_frame();
    int tags, kind, l3, l4, header_length, l4_length, payload, protocol, position;
    bit bad_header;
    logic [31:0] sum;

    for (int i = 0; i < MAX_FRAME; i++) frame[i] = 8'($urandom);
    frame[0][0] = $urandom_range(99) < 20;
    position = 12;

    tags = $urandom_range(99);
    tags = tags < 50 ? 0 : tags < 80 ? 1 : tags < 95 ? 2 : 3;
    for (int t = 0; t < tags; t++) begin
      // an S-tag after the first tag ends the tags as an unknown ethertype
      put16(position, $urandom_range(t == 0 ? 1 : 9) == 0 ? 16'h88A8 : 16'h8100);
      put16(position + 2, 16'($urandom));
      position += 4;
    end

    kind = $urandom_range(99);
    kind = kind < 45 ? 4 : kind < 75 ? 6 : 0;
    put16(position, kind == 4 ? 16'h0800 : kind == 6 ? 16'h86DD : ($urandom_range(1) ? 16'h0806 : 16'($urandom)));
    l3 = position + 2;
    protocol = $urandom_range(99) < 85 ? int'(protocol_pool[$urandom_range(3)]) : int'($urandom_range(255));
    if ($urandom_range(99) < 60) protocol = $urandom_range(1) ? 6 : 17;
    bad_header = $urandom_range(99) < bad_header_percent;

    if (kind == 4) begin
      int ihl = $urandom_range(99) < 30 ? 5 + $urandom_range(10) : 5;
      int fill = $urandom_range(3);
      // options of all zeros or all ones now and then, for checksums far from the middle
      if (fill < 2)
        for (int i = l3 + 20; i < l3 + 60; i++) put(i, fill == 0 ? 8'h00 : 8'hFF);
      if (bad_header && $urandom_range(1)) ihl = $urandom_range(4);
      header_length = ihl < 5 ? 20 : 4 * ihl;
      put(l3, {bad_header && ihl >= 5 ? 4'($urandom_range(15)) : 4'd4, 4'(ihl)});
      put(l3 + 6, {2'b00, $urandom_range(99) < 8 ? 1'b1 : 1'b0, 5'd0});
      put(l3 + 7, 8'd0);
      if ($urandom_range(99) < 6) put16(l3 + 6, 16'($urandom_range(1, 8191)) | 16'($urandom_range(1) << 13));
      put(l3 + 9, 8'(protocol));
      put16(l3 + 10, 16'd0);
      if ($urandom_range(1)) put32(l3 + 16, pick_address());
      l4 = l3 + header_length;
    end else if (kind == 6) begin
      put(l3, {bad_header ? 4'($urandom_range(15)) : 4'd6, 4'($urandom)});
      put(l3 + 6, 8'(protocol));
      if ($urandom_range(1)) put32(l3 + 36, pick_address());
      header_length = 40;
      l4 = l3 + 40;
    end else begin
      header_length = 0;
      l4 = l3;
    end

    // L4 header and payload
    l4_length = 0;
    if (kind != 0 && protocol == 6) begin
      int data_offset = $urandom_range(99) < 5 ? $urandom_range(15) : 5 + ($urandom_range(3) == 0 ? $urandom_range(3) : 0);
      put16(l4, pick_port());
      put16(l4 + 2, pick_port());
      put(l4 + 12, {4'(data_offset), 4'($urandom)});
      l4_length = data_offset < 5 ? 20 : 4 * data_offset;
    end else if (kind != 0 && protocol == 17) begin
      put16(l4, pick_port());
      put16(l4 + 2, pick_port());
      l4_length = 8;
    end else if (kind != 0) begin
      l4_length = $urandom_range(20);
    end
    payload = $urandom_range(99) < 20 ? $urandom_range(40) : $urandom_range(8);
    frame_length = l4 + l4_length + payload;

    // lengths that the IP header states, now and then too long
    if (kind == 4) begin
      int stated = frame_length - l3;
      if ($urandom_range(99) < 5) stated += 1 + $urandom_range(30);
      put16(l3 + 2, 16'(stated));
      if (frame[l3][3:0] >= 4'd5) begin
        sum = 0;
        for (int i = 0; i < header_length / 2; i++) sum += 32'({frame[l3 + 2*i], frame[l3 + 2*i + 1]});
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        put16(l3 + 10, ~sum[15:0]);
        if ($urandom_range(99) < bad_checksum_percent) put(l3 + 10 + $urandom_range(1), 8'($urandom));
      end
    end else if (kind == 6) begin
      int stated = frame_length - l4;
      if ($urandom_range(99) < 5) stated += 1 + $urandom_range(30);
      put16(l3 + 4, 16'(stated));
    end

    // Ethernet padding, and now and then a frame cut short
    if (frame_length < 60) frame_length = 60;
    if (frame_length > MAX_FRAME) frame_length = MAX_FRAME;
    if ($urandom_range(99) < short_percent) frame_length = 1 + $urandom_range(frame_length - 1);
  endtask

  // Inputs change on falling edges only, and a beat is taken on the rising
  // edge at which in_ready is high.
  realtime last_drive = -1.0;
  int      senders_busy = 0;

  task automatic drive_beat(logic [DATA_BYTES*8-1:0] data, bit sop, bit eop, int empty, output int epoch);
    if (last_drive != $realtime) @(negedge clk_rx);
    if (!rx_resetting)
      while ($urandom_range(99) < gap_percent) @(negedge clk_rx);
    in_valid = 1'b1;
    in_data  = data;
    in_sop   = sop;
    in_eop   = eop;
    in_empty = EMPTY_BITS'(empty);
    do @(posedge clk_rx); while (!in_ready);
    epoch = rx_epoch;
    @(negedge clk_rx);
    in_valid   = 1'b0;
    in_sop     = 1'($urandom);
    in_eop     = 1'($urandom);
    in_data    = {DATA_BYTES{8'($urandom)}};
    last_drive = $realtime;
  endtask

  // Bytes past the end of frame in the last beat are left random.
  task automatic send_frame(int beats_to_send = -1);
    int beats = (frame_length + DATA_BYTES - 1) / DATA_BYTES;
    int first_epoch, epoch;
    logic [META_BITS-1:0] meta = model_meta();
    if (beats_to_send >= 0) beats = beats_to_send;
    for (int b = 0; b < beats; b++) begin
      logic [DATA_BYTES*8-1:0] data;
      bit last = beats_to_send < 0 && b == beats - 1;
      for (int lane = 0; lane < DATA_BYTES; lane++)
        data[lane*8 +: 8] = b * DATA_BYTES + lane < frame_length ? frame[b * DATA_BYTES + lane] : 8'($urandom);
      drive_beat(data, b == 0, last, last ? beats * DATA_BYTES - frame_length : int'($urandom_range(DATA_BYTES - 1)),
                 epoch);
      if (b == 0) first_epoch = epoch;
    end
    if (beats_to_send < 0 && first_epoch == epoch && epoch == rx_epoch) begin
      expected.push_back('{optional: 1'b0, group: '0, index: '0, meta: meta});
      sent_frames++;
    end
  endtask

  bit stop_sending = 1'b0;

  task automatic send_random(int count);
    int epoch;
    senders_busy++;
    for (int n = 0; n < count && !stop_sending; n++) begin
      // beats outside a frame, and frames abandoned by the next start of frame
      if ($urandom_range(99) < stray_percent) drive_beat({DATA_BYTES{8'($urandom)}}, 1'b0, $urandom_range(1), 0, epoch);
      build_frame();
      if ($urandom_range(99) < abandon_percent) send_frame(1 + $urandom_range(2));
      send_frame();
    end
    senders_busy--;
  endtask

  task automatic drain();
    int idle_cycles = 0;
    wait (senders_busy == 0);
    stall_percent = 20;
    while (idle_cycles < 400) begin
      @(posedge clk_rx);
      idle_cycles = all_delivered() && !out_valid ? idle_cycles + 1 : 0;
    end
    if (!all_delivered()) begin
      int last = candidates.size() - 1, missing = candidates[last];
      while (may_skip(expected[missing], candidate_groups[last])) missing++;
      fail({"word never delivered: ", describe(expected[missing].meta)});
    end
    lost_to_reset += expected.size() - candidates[0];
    expected.delete();
    candidates = '{0};
    candidate_groups = '{0};
  endtask

  // Rules built from the traffic pools, with random masks over the key words
  task automatic load_rules();
    for (int n = 0; n < NUM_RULES; n++) begin
      logic [31:0] value [3], mask [3];
      logic [31:0] action = {1'b1, 23'd0, 8'(16 + n)};
      for (int k = 0; k < 3; k++) begin
        value[k] = $urandom;
        mask[k]  = '0;
      end
      if ($urandom_range(1)) begin
        value[0][15:0] = port_pool[$urandom_range(3)];
        mask[0][15:0]  = 16'hFFFF;
      end
      if ($urandom_range(3) == 0) begin
        value[0][31:16] = port_pool[$urandom_range(3)];
        mask[0][31:16]  = 16'hFFFF;
      end
      if ($urandom_range(2) == 0) begin
        value[1] = address_pool[$urandom_range(3)];
        mask[1]  = $urandom_range(1) ? 32'hFFFF_FFFF : 32'hFFFF_FF00;
      end
      if ($urandom_range(1)) begin
        value[2][7:0] = protocol_pool[$urandom_range(3)];
        mask[2][7:0]  = 8'hFF;
      end
      // a few flag bits: IPv4, IPv6, TCP, UDP, fragment, error, multicast, tagged
      mask[2][27:20] = 8'($urandom) & 8'($urandom) & 8'($urandom);
      if (n == NUM_RULES - 1) begin
        mask[0] = '0;
        mask[1] = '0;
        mask[2] = 32'h0000_0000 | (32'h1 << (20 + $urandom_range(7)));
      end
      if ($urandom_range(7) == 0 && n != NUM_RULES - 1) action[31] = 1'b0;
      write_rule(n, value, mask, action);
    end
    table_default = 8'($urandom);
    reg_write_word(8'h01, {24'($urandom), table_default});
  endtask

  // Resets of one domain, each asserted mid-traffic. The sender holds its next
  // beat through a receive reset, so a transfer is offered in the first cycle.
  task automatic reset_rx(int cycles, bit aligned = 1'b0);
    if (!aligned) @(negedge clk_rx);
    if (verbose) $display("%t receive reset", $time);
    rx_resetting = 1'b1;
    rx_epoch++;
    make_optional(1'b0);
    rst_rx_n = 1'b0;
    repeat (cycles) @(negedge clk_rx);
    rst_rx_n = 1'b1;
    for (int n = 0; ; n++) begin
      @(posedge clk_rx);
      if (in_ready) break;
      if (n == 2) fail("receive port not ready two cycles after its reset");
    end
    if (senders_busy != 0 && !in_valid) fail("no beat offered in the first cycle after receive reset");
    rx_resetting = 1'b0;
  endtask

  // A read is offered during an output reset and completes once it ends.
  task automatic reset_out(int cycles, bit aligned = 1'b0);
    logic [31:0] result;
    // the mode-2 receiver commits to a transfer one clk_rx cycle ahead
    if (!aligned) begin
      @(negedge clk_rx);
      if (out_clk_sel) while (!out_phase) @(negedge clk_rx);
    end
    if (verbose) $display("%t output reset", $time);
    out_resetting = 1'b1;
    make_optional(1'b1);
    table_reset();
    model_packets = 0;
    model_errors  = 0;
    for (int n = 0; n < NUM_RULES; n++) model_hits[n] = 0;
    rst_out_n = 1'b0;
    fork
      reg_access(1'b0, rule_address(0, 6), '0, result);
      begin
        repeat (cycles) @(negedge clk_rx);
        rst_out_n = 1'b1;
      end
    join
    if (result !== 32'h0) fail($sformatf("first read after output reset gave %h", result));
    out_resetting = 1'b0;
  endtask

  // The output side stalls heavily now and then, so that the FIFO fills and
  // the receive port is held off.
  task automatic traffic(int count);
    fork
      send_random(count);
      while (senders_busy != 0) begin
        stall_percent = 20;
        repeat ($urandom_range(1000, 3000)) @(posedge clk_rx);
        stall_percent = 95;
        repeat ($urandom_range(300, 1000)) @(posedge clk_rx);
      end
    join_none
    #1;
  endtask

  // Resets of one domain at the points where the FIFO's status and data cross
  // into logic that keeps running
  task automatic wait_for_backlog();
    int blocked = 0, cycles = 0;
    stall_percent = 100;
    while (blocked < 20) begin
      @(posedge clk_rx);
      blocked = in_valid && !in_ready ? blocked + 1 : 0;
      if (++cycles > 20000) fail("receive port never held off before a reset");
    end
  endtask

  // output reset in the cycle in which the parser offers a word to a FIFO with room
  task automatic reset_out_at_push();
    int cycles = 0;
    stall_percent = 50;
    do begin
      @(negedge clk_rx);
      if (++cycles > 20000) fail("parser never offered a word to a FIFO with room");
    end while (!(hdrparse_probe::meta_valid && !hdrparse_probe::fifo_full && (!out_clk_sel || out_phase)));
    reset_out($urandom_range(2, 20), 1'b1);
  endtask

  // receive reset while the output side pops a full FIFO
  task automatic reset_rx_while_reading();
    int cycles = 0;
    wait_for_backlog();
    stall_percent = 0;
    do begin
      @(negedge clk_rx);
      if (++cycles > 100) fail("FIFO empty before the receive reset");
    end while (!(out_ready && !hdrparse_probe::fifo_empty));
    reset_rx($urandom_range(2, 20), 1'b1);
  endtask

  // Double resets
  //
  // A reset that comes while the other side of the FIFO has not yet seen the
  // previous flush request fall can take that flush's acknowledge for its own.
  // Each point gives a first reset of one domain and a second, shorter one whose
  // start is swept in eighths of a clk_rx cycle, from just after the first ends
  // to two cycles past the end of its flush, and a frame of two beats. The
  // frame's word must leave, and nothing else.
  int sweep_points = 0, sweep_misses = 0;

  function automatic real output_period();
    return out_clk_sel ? 2.0 * period_ns : out_nominal;
  endfunction

  function automatic string side_name(bit output_side);
    if (output_side) return "output";
    return "receive";
  endfunction

  function automatic string clock_text();
    if (out_clk_sel) return $sformatf("mode 2, clk_rx %0.3f ns", period_ns);
    return $sformatf("mode 1, clk_rx %0.3f ns, clk_out %0.3f ns", period_ns, out_nominal);
  endfunction

  // Both domains are held in reset while the mode or clk_out changes.
  task automatic restart(bit mode2, real out_ns);
    @(negedge clk_rx);
    rst_rx_n    = 1'b0;
    rst_out_n   = 1'b0;
    out_clk_sel = mode2;
    out_nominal = out_ns;
    out_period  = out_ns;
    check_clocks();
    repeat (4) @(negedge clk_rx);
    rst_rx_n  = 1'b1;
    rst_out_n = 1'b1;
    #(40.0 * (period_ns > output_period() ? period_ns : output_period()));
  endtask

  function automatic logic [DATA_BYTES*8-1:0] frame_beat(int beat);
    logic [DATA_BYTES*8-1:0] data;
    for (int lane = 0; lane < DATA_BYTES; lane++) data[lane*8 +: 8] = frame[beat * DATA_BYTES + lane];
    return data;
  endfunction

  task automatic pulse_reset(bit output_side, real width_ns);
    if (output_side) rst_out_n = 1'b0;
    else             rst_rx_n = 1'b0;
    #(width_ns);
    if (output_side) rst_out_n = 1'b1;
    else             rst_rx_n = 1'b1;
  endtask

  task automatic double_reset_point(bit output_side, int eighths);
    real                  reset_ns = output_side ? output_period() : period_ns;
    real                  slowest = period_ns > output_period() ? period_ns : output_period();
    realtime              first_start, deadline;
    logic [META_BITS-1:0] meta;
    bit                   second_started = 1'b0;
    string                outcome;

    build_frame();
    frame_length = 2 * DATA_BYTES;
    meta = model_meta();
    expected.delete();
    sweep_words.delete();

    // Each point starts at the same phase of both clocks where their periods
    // allow, so that only the second reset moves from one point to the next. A
    // first reset of 0.77 cycles keeps every later change off the clk_rx edges,
    // where it would race the bench's own reset monitors.
    if (out_clk_sel) begin
      do @(negedge clk_rx); while (!out_phase);
    end else begin
      @(posedge clk_out);
      @(negedge clk_rx);
    end
    first_start = $realtime;

    // After receive resets both beats wait for in_ready. After output resets the
    // first beat goes at once and the last follows the second reset, so that the
    // word is made just after the receive side has seen that reset, near the end
    // of its flush.
    fork
      begin
        pulse_reset(output_side, 0.77 * reset_ns);
        #(eighths * period_ns / 8.0);
        second_started = 1'b1;
        pulse_reset(output_side, 0.5 * reset_ns);
      end
      for (int b = 0; b < 2; b++) begin
        int epoch;
        if (b == 1 || !output_side) wait (second_started);
        drive_beat(frame_beat(b), b == 0, b == 1, 0, epoch);
      end
    join
    sent_frames++;

    // the word, then a quiet spell in which a second word would show
    deadline = $realtime + 60.0 * slowest;
    while (sweep_words.size() == 0 && $realtime < deadline) @(posedge clk_rx);
    #(12.0 * slowest);

    sweep_points++;
    if (sweep_words.size() == 1 && sweep_words[0] == meta) return;
    outcome = sweep_words.size() == 0 ? "its word never left"
              : sweep_words.size() > 1 ? $sformatf("%0d words left", sweep_words.size())
              : "another word left in its place";
    sweep_misses++;
    $display("MISS %s resets from %0.3f ns, the second %0d/8 clk_rx cycles after the first ended, %s: %s",
             side_name(output_side), first_start, eighths, clock_text(), outcome);

    // A miss can leave the two sides of the FIFO out of step, so the next point
    // starts from a reset of both domains.
    restart(out_clk_sel, out_nominal);
  endtask

  // A flush ends within about seven cycles of the reset domain and two of the
  // other after its reset, so the sweep runs on for two clk_rx cycles past that.
  task automatic double_reset_sweep(bit output_side);
    real reset_ns   = output_side ? output_period() : period_ns;
    real partner_ns = output_side ? period_ns : output_period();
    int  last = int'($ceil(8.0 * (7.0 * reset_ns + 2.0 * partner_ns + 2.0 * period_ns) / period_ns));
    int  misses = sweep_misses;
    for (int eighths = 1; eighths <= last; eighths++) double_reset_point(output_side, eighths);
    $display("double %s resets, %s: %0d points, %0d missed", side_name(output_side), clock_text(), last,
             sweep_misses - misses);
  endtask

  // runs
  initial begin
    longint start;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose     = $test$plusargs("verbose");
    drift       = test == "drift" || test == "reset_rx" || test == "reset_out" || test == "reset_alone";
    out_clk_sel = test == "mode2" || test == "mode2_resets" || test == "mode2_reset_alone";
    table_reset();
    for (int n = 0; n < NUM_RULES; n++) model_hits[n] = 0;

    // a falling edge, so that flops with asynchronous reset see it
    #1;
    check_clocks();
    rst_rx_n  = 1'b0;
    rst_out_n = 1'b0;
    repeat (3) @(posedge clk_rx);
    judged = 1'b1;
    repeat (3) @(posedge clk_rx);
    rst_rx_n  = 1'b1;
    rst_out_n = 1'b1;
    repeat (10) @(posedge clk_rx);
    reg_check(8'h00, 32'h1, "status");
    start = rx_cycles;

    case (test)
      "traffic", "mode2", "drift": begin
        load_rules();
        traffic(test == "traffic" ? 1500 : 600);
        drain();
        $display("FIGURE cycles %0d", rx_cycles - start);
        check_counters();
      end

      "registers": begin
        logic [7:0] unmapped [$];
        check_defaults();
        check_counters();

        // addresses next to the implemented ones read 0 and ignore writes
        unmapped.push_back(8'h04);
        unmapped.push_back(8'h7F);
        unmapped.push_back(8'h40);
        if (NUM_RULES < 16) unmapped.push_back(rule_address(NUM_RULES, 0));
        foreach (unmapped[i]) begin
          reg_write_word(unmapped[i], 32'hFFFF_FFFF);
          reg_check(unmapped[i], 32'h0, "unmapped");
        end
        check_defaults();
        reg_write_word(8'h00, 32'h0);
        reg_write_word(8'h02, 32'h5);
        reg_check(8'h00, 32'h1, "status after write");
        reg_check(8'h02, 32'h0, "packets after write");

        // Every rule word reads back what was written, less the unused bits. The
        // words are written in random order and read back twice after all writes,
        // so that a write reaching the wrong word shows.
        begin
          logic [31:0] written [NUM_RULES * 7];
          int          order [NUM_RULES * 7];
          for (int i = 0; i < NUM_RULES * 7; i++) order[i] = i;
          order.shuffle();
          foreach (order[i]) begin
            int slot;
            slot = order[i] % 7;
            written[order[i]] = $urandom;
            reg_write_word(rule_address(order[i] / 7, slot), written[order[i]]);
            written[order[i]] &= slot == 6 ? 32'h8000_00FF : slot == 2 || slot == 5 ? 32'h0FFF_FFFF : 32'hFFFF_FFFF;
          end
          repeat (2)
            for (int i = 0; i < NUM_RULES * 7; i++) reg_check(rule_address(i / 7, i % 7), written[i], "rule word");
        end
        for (int n = 0; n < NUM_RULES; n++) reg_write_word(rule_address(n, 6), 32'h0);

        // one table after another, each against fresh traffic
        for (int round = 0; round < 4; round++) begin
          load_rules();
          traffic(150);
          drain();
          check_counters();
        end
        if (rule_hits == 0) fail("no rule matched");
      end

      "reset_rx", "reset_out", "mode2_resets": begin
        load_rules();
        traffic(1200);
        for (int n = 0; n < 4; n++) begin
          repeat ($urandom_range(1500, 3000)) @(posedge clk_rx);
          if (test == "reset_rx" || (test == "mode2_resets" && n % 2 == 0)) reset_rx($urandom_range(2, 20));
          else                                                             reset_out($urandom_range(2, 20));
        end
        drain();
        check_counters();
      end

      "reset_alone", "mode2_reset_alone": begin
        load_rules();
        fork
          send_random(100000);
        join_none
        for (int n = 0; n < 6; n++) begin
          repeat ($urandom_range(200, 600)) @(posedge clk_rx);
          case (n % 3)
            0: reset_out_at_push();
            1: begin
              wait_for_backlog();
              reset_out($urandom_range(2, 20));
            end
            default: reset_rx_while_reading();
          endcase
          stall_percent = 20;
        end
        stop_sending = 1'b1;
        drain();
        check_counters();
      end

      // at the run's clocks, near both ends of the range of mode 1, and in mode 2
      "double_reset": begin
        real out_periods [3];
        out_periods   = '{out_nominal, 1.9 * period_ns, 0.55 * period_ns};
        stall_percent = 0;
        gap_percent   = 0;
        sweeping      = 1'b1;
        foreach (out_periods[i]) begin
          restart(1'b0, out_periods[i]);
          double_reset_sweep(1'b0);
          double_reset_sweep(1'b1);
        end
        restart(1'b1, out_periods[0]);
        double_reset_sweep(1'b0);
        double_reset_sweep(1'b1);
        sweeping = 1'b0;
        if (sweep_misses != 0) fail($sformatf("%0d of %0d double-reset points missed", sweep_misses, sweep_points));
      end

      default: fail({"unknown test ", test});
    endcase

    $display("frames %0d, words received %0d, lost to resets %0d, rule hits %0d, receive port held %0d cycles",
             sent_frames, received, lost_to_reset, rule_hits, held_cycles);
    passed = 1'b1;
    $finish;
  end

  // printed from a final block so that it stays the last line
  final if (passed) $display("BENCH PASS");
endmodule
