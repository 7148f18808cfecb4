// Sizes, hash constants and hash functions shared by the lanes and the probes
package ucm_pkg;

  // Lanes and passes
  parameter int LANES = 6;
  parameter int MAX_LABELS = 32;
  parameter int PASSES = (MAX_LABELS + LANES - 1) / LANES;
  parameter int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  // Hash constants
  parameter logic [63:0] IV_D = 64'h6a09e667f3bcc908;
  parameter logic [63:0] IV_P = 64'hbb67ae8584caa73b;
  parameter logic [63:0] K1 = 64'h3c6ef372fe94f82b;
  parameter logic [63:0] K2 = 64'ha54ff53a5f1d36f1;

  function automatic logic [63:0] rotl64(input logic [63:0] x, input int r);
    return (x << r) | (x >> (64 - r));
  endfunction

  function automatic logic [63:0] hash_round(input logic [63:0] s, input logic [127:0] c);
    logic [63:0] a;
    logic [63:0] b;
    a = s ^ c[63:0];
    b = a + (rotl64(a, 29) ^ c[127:64]);
    return b ^ rotl64(b, 17) ^ rotl64(b, 43);
  endfunction

  function automatic logic [63:0] hash_finish_1(input logic [63:0] s);
    return hash_round(s ^ K1, 128'd0);
  endfunction

  function automatic logic [63:0] hash_finish_2(input logic [63:0] t);
    return hash_round(t ^ K2, 128'd0);
  endfunction

  function automatic logic [11:0] alt12(input logic [43:0] sig);
    logic [11:0] x;
    x = sig[11:0] ^ sig[23:12] ^ sig[35:24] ^ {4'b0, sig[43:36]};
    return (x != 12'd0) ? x : 12'h001;
  endfunction

  function automatic logic [7:0] alt8(input logic [43:0] sig);
    logic [11:0] h;
    logic [7:0] x;
    h = alt12(sig);
    x = h[7:0] ^ {4'b0, h[11:8]};
    return (x != 8'd0) ? x : 8'h01;
  endfunction

endpackage
