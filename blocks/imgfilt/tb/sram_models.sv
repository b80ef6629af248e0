// Two-port SRAM models for the testbench, with collision and unknown-input checks

module imgfilt_tb_sram #(
  parameter int BITS         = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [BITS-1:0]         A_DIN,
  input  logic [BITS-1:0]         A_BM,
  input  logic                    A_BIST_EN,
  output logic [BITS-1:0]         A_DOUT,
  input  logic                    B_CLK,
  input  logic                    B_MEN,
  input  logic                    B_WEN,
  input  logic                    B_REN,
  input  logic [ADDRESS_BITS-1:0] B_ADDR,
  input  logic [BITS-1:0]         B_DIN,
  input  logic [BITS-1:0]         B_BM,
  input  logic                    B_BIST_EN,
  output logic [BITS-1:0]         B_DOUT
);
  localparam int WORDS   = 1 << ADDRESS_BITS;
  localparam int HISTORY = 32;

  string macro;
  initial macro = $sformatf("%m");

  logic [BITS-1:0] memory  [WORDS];
  logic [BITS-1:0] written [WORDS];

  initial for (int word = 0; word < WORDS; word++) written[word] = '0;

  // a ring of recent accesses per port
  realtime access_time  [2][HISTORY];
  int      access_word  [2][HISTORY];
  bit      access_write [2][HISTORY];
  int      access_count [2] = '{0, 0};

  realtime last_edge [2] = '{-1.0, -1.0};
  realtime period    [2] = '{0.0, 0.0};
  bit      armed     [2] = '{1'b1, 1'b1};

  function automatic string port_name(int port);
    return port == 0 ? "A" : "B";
  endfunction

  task automatic fail(int port, int word, string message);
    if (word >= 0)
      $display("BENCH FAIL %s port %s word %0d: %s (time %0t)", macro, port_name(port), word, message, $time);
    else
      $display("BENCH FAIL %s port %s: %s (time %0t)", macro, port_name(port), message, $time);
    $fatal(1, "sram model");
  endtask

  // Ports on one clock collide within one cycle, ports on two clocks within one period of the slower clock.
  // Until both clocks have been measured every recorded access counts.
  task automatic check_collision(int port, int word, bit write);
    int      other = 1 - port;
    realtime window = (period[0] > 0.0 && period[1] > 0.0) ? (period[0] > period[1] ? period[0] : period[1]) : 1.0e12;
    int      oldest = access_count[other] > HISTORY ? access_count[other] - HISTORY : 0;
    int      index;
    for (index = access_count[other] - 1; index >= oldest; index--) begin
      int slot = index % HISTORY;
      if ($realtime - access_time[other][slot] >= window) break;
      if (access_word[other][slot] == word && (write || access_write[other][slot]))
        fail(port, word, $sformatf("%s %0.3f ns after a %s on port %s, less than the slower clock's period %s",
                                   write ? "write" : "read", $realtime - access_time[other][slot],
                                   access_write[other][slot] ? "write" : "read", port_name(other),
                                   window < 1.0e12 ? $sformatf("%0.3f ns", window) : "(not yet measured)"));
    end
    if (index < oldest && access_count[other] > HISTORY)
      fail(port, word, "access history too short for the clock ratio");
  endtask

  task automatic port_access(int port, logic enable, logic write, logic read, logic [ADDRESS_BITS-1:0] address,
                             logic [BITS-1:0] data, logic [BITS-1:0] mask, logic bist,
                             output bit reading, output logic [BITS-1:0] result);
    int slot, word;
    reading = 1'b0;
    result  = '0;
    if (bist !== 1'b0) fail(port, -1, "BIST enable not held low");
    if ($isunknown(enable)) fail(port, -1, "unknown MEN");
    if (enable !== 1'b1) return;
    if ($isunknown(address)) fail(port, -1, "unknown ADDR while MEN is high");
    if ($isunknown({write, read})) fail(port, int'(address), "unknown WEN or REN while MEN is high");
    if (!write && !read) return;

    word = int'(address);
    check_collision(port, word, write);
    slot = access_count[port] % HISTORY;
    access_time[port][slot]  = $realtime;
    access_word[port][slot]  = word;
    access_write[port][slot] = write;
    access_count[port]++;

    if (write) begin
      if ($isunknown(mask)) fail(port, word, "unknown BM on a write");
      memory[word]  = (memory[word] & ~mask) | (data & mask);
      written[word] = written[word] | mask;
    end

    // bits never written read as random values where the simulator has no X
    if (read) begin
      reading = 1'b1;
`ifdef VERILATOR
      result = (memory[word] & written[word]) | (BITS'({$urandom, $urandom}) & ~written[word]);
`else
      for (int bit_index = 0; bit_index < BITS; bit_index++)
        result[bit_index] = written[word][bit_index] ? memory[word][bit_index] : 1'bx;
`endif
    end
  endtask

  always @(negedge A_CLK) armed[0] = 1'b1;
  always @(negedge B_CLK) armed[1] = 1'b1;

  // One process serves both clocks, so that ports on one clock see each other's access in the same cycle
  always @(posedge A_CLK or posedge B_CLK) begin
    bit              rose [2];
    bit              reading;
    logic [BITS-1:0] result;
    rose[0] = A_CLK === 1'b1 && armed[0];
    rose[1] = B_CLK === 1'b1 && armed[1];
    for (int port = 0; port < 2; port++)
      if (rose[port]) begin
        armed[port] = 1'b0;
        if (last_edge[port] >= 0.0) period[port] = $realtime - last_edge[port];
        last_edge[port] = $realtime;
      end
    if (rose[0]) begin
      port_access(0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_BIST_EN, reading, result);
      if (reading) A_DOUT <= result;
    end
    if (rose[1]) begin
      port_access(1, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, B_BIST_EN, reading, result);
      if (reading) B_DOUT <= result;
    end
  end
endmodule

// The kit's two macros, with the kit's port lists

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  imgfilt_tb_sram #(.BITS(32), .ADDRESS_BITS(8)) model (
    .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM, .A_BIST_EN, .A_DOUT,
    .B_CLK, .B_MEN, .B_WEN, .B_REN, .B_ADDR, .B_DIN, .B_BM, .B_BIST_EN, .B_DOUT
  );
endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);
  imgfilt_tb_sram #(.BITS(16), .ADDRESS_BITS(8)) model (
    .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM, .A_BIST_EN, .A_DOUT,
    .B_CLK, .B_MEN, .B_WEN, .B_REN, .B_ADDR, .B_DIN, .B_BM, .B_BIST_EN, .B_DOUT
  );
endmodule
