// Hostname and path normalizer. A request spends two cycles in a transit
// register that steps 1 and 2 rewrite in place, and then waits there for the
// output register, which the lanes read until their last fetch. Step 1 checks
// and lowercases the name, turns it by its length mod 8 and cuts the path,
// step 2 turns the name by whole groups and counts dots and slashes in
// groups, and step 3 gives each byte its dot count and finds the prefix
// lengths. One request in transit keeps up with one request every four
// cycles and saves two 512-bit copies of each field.
module ucm_normalizer (
  input  logic             clk,
  input  logic             core_rst,

  input  logic             raw_valid,
  output logic             raw_ready,
  input  logic [511:0]     raw_host,
  input  logic [63:0]      raw_host_keep,
  input  logic [511:0]     raw_path,
  input  logic [63:0]      raw_path_keep,
  input  logic [15:0]      raw_tag,
  input  logic             raw_frame_err,

  output logic             norm_valid,
  input  logic             norm_ready,
  output logic [511:0]     norm_name,
  output logic [63:0][5:0] norm_dots,
  output logic [5:0]       norm_labels,
  output logic [3:0]       norm_error,
  output logic [15:0]      norm_tag,
  output logic [511:0]     norm_path,
  output logic [3:0][6:0]  norm_prefix_len,
  output logic [2:0]       norm_segments
);

  localparam logic [7:0] CHAR_DOT = 8'h2e;
  localparam logic [7:0] CHAR_DASH = 8'h2d;
  localparam logic [7:0] CHAR_UNDERSCORE = 8'h5f;
  localparam logic [7:0] CHAR_SLASH = 8'h2f;
  localparam logic [7:0] CHAR_QUESTION = 8'h3f;
  localparam logic [7:0] CHAR_HASH = 8'h23;

  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_FRAME = 4'd1;
  localparam logic [3:0] ERROR_KEEP = 4'd2;
  localparam logic [3:0] ERROR_EMPTY = 4'd3;
  localparam logic [3:0] ERROR_CHAR = 4'd4;
  localparam logic [3:0] ERROR_LABEL = 4'd5;

  localparam logic [1:0] TRANSIT_EMPTY = 2'd0;
  localparam logic [1:0] TRANSIT_STEP = 2'd1;
  localparam logic [1:0] TRANSIT_DONE = 2'd2;

  function automatic logic [7:0] lowercase(input logic [7:0] c);
    logic upper;
    upper = (c >= 8'h41) && (c <= 8'h5a);
    return upper ? (c | 8'h20) : c;
  endfunction

  function automatic logic host_char(input logic [7:0] c);
    logic letter;
    logic digit;
    letter = (c >= 8'h61) && (c <= 8'h7a);
    digit = (c >= 8'h30) && (c <= 8'h39);
    return letter | digit | (c == CHAR_DASH) | (c == CHAR_UNDERSCORE) | (c == CHAR_DOT);
  endfunction

  function automatic logic [63:0] prefix_or(input logic [63:0] x);
    logic [63:0] y;
    y = x;
    for (int step = 1; step < 64; step = step * 2) begin
      y = y | (y << step);
    end
    return y;
  endfunction

  // Index of the one bit set, 0 when none is
  function automatic logic [5:0] bit_index(input logic [63:0] x);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | ({6{x[i]}} & 6'(i));
    end
    return index;
  endfunction

  // Slash counts only matter up to 5
  function automatic logic [2:0] add_saturated(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = 5'(a) + 5'(b);
    return (sum > 5'd5) ? 3'd5 : sum[2:0];
  endfunction

  // Transit and output flags
  logic [1:0] transit_state;
  logic       output_free;
  logic       move;
  logic       take;

  assign output_free = ~norm_valid | norm_ready;
  assign move        = (transit_state == TRANSIT_DONE) & output_free;
  assign take        = raw_valid & raw_ready;

  // raw_ready looks at the transit register alone, so once high it stays
  // high until a request is taken, which ucm_req_in counts on.
  assign raw_ready = transit_state == TRANSIT_EMPTY;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      transit_state <= TRANSIT_EMPTY;
      norm_valid    <= 1'b0;
    end else begin
      case (transit_state)
        TRANSIT_EMPTY: transit_state <= take ? TRANSIT_STEP : TRANSIT_EMPTY;
        TRANSIT_STEP: transit_state <= TRANSIT_DONE;
        default: transit_state <= move ? TRANSIT_EMPTY : TRANSIT_DONE;
      endcase
      if (output_free) begin
        norm_valid <= move;
      end
    end
  end

  // Step 1, hostname bytes
  logic [511:0] host_byte;
  logic [63:0]  host_dot;
  logic [63:0]  host_bad;
  logic [63:0]  host_after;
  logic [63:0]  host_last;
  logic [5:0]   host_turn;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      host_byte[8*i +: 8] = raw_host_keep[i] ? lowercase(raw_host[8*i +: 8]) : 8'h00;
      host_dot[i]         = raw_host_keep[i] & (raw_host[8*i +: 8] == CHAR_DOT);
      host_bad[i]         = raw_host_keep[i] & ~host_char(lowercase(raw_host[8*i +: 8]));
    end
    host_after[0] = ~raw_host_keep[0];
    for (int i = 1; i < 64; i++) begin
      host_after[i] = raw_host_keep[i-1] & ~raw_host_keep[i];
    end
    for (int i = 0; i < 63; i++) begin
      host_last[i] = raw_host_keep[i] & ~raw_host_keep[i+1];
    end
    host_last[63] = raw_host_keep[63];
    host_turn = bit_index(host_after);
  end

  // Step 1, error code in order of priority
  logic       keep_error;
  logic       empty_error;
  logic       char_error;
  logic       label_error;
  logic [3:0] error_code;

  always_comb begin
    keep_error  = |(~raw_host_keep[62:0] & raw_host_keep[63:1]) | |(~raw_path_keep[62:0] & raw_path_keep[63:1]);
    empty_error = ~raw_host_keep[0];
    char_error  = |host_bad;
    label_error = host_dot[0] | |(host_last & host_dot) | |(host_dot[62:0] & host_dot[63:1]);
    if (raw_frame_err) begin
      error_code = ERROR_FRAME;
    end else if (keep_error) begin
      error_code = ERROR_KEEP;
    end else if (empty_error) begin
      error_code = ERROR_EMPTY;
    end else if (char_error) begin
      error_code = ERROR_CHAR;
    end else if (label_error) begin
      error_code = ERROR_LABEL;
    end else begin
      error_code = ERROR_NONE;
    end
  end

  // Step 1, byte j takes byte j plus the length mod 8
  logic [1023:0] host_twice;
  logic [127:0]  dot_twice;
  logic [511:0]  host_turned;
  logic [63:0]   dot_turned;

  assign host_twice  = {host_byte, host_byte};
  assign dot_twice   = {host_dot, host_dot};
  assign host_turned = host_twice[8*int'(host_turn[2:0]) +: 512];
  assign dot_turned  = dot_twice[int'(host_turn[2:0]) +: 64];

  // Step 1, path cut at its first '?' or '#'
  logic [63:0]  path_stop;
  logic [63:0]  path_kept;
  logic [63:0]  path_after;
  logic [511:0] path_byte;
  logic [63:0]  path_slash;
  logic [6:0]   path_length;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      path_stop[i] = raw_path_keep[i] & ((raw_path[8*i +: 8] == CHAR_QUESTION) | (raw_path[8*i +: 8] == CHAR_HASH));
    end
    path_kept = raw_path_keep & ~prefix_or(path_stop);
    for (int i = 0; i < 64; i++) begin
      path_byte[8*i +: 8] = path_kept[i] ? raw_path[8*i +: 8] : 8'h00;
      path_slash[i]       = path_kept[i] & (raw_path[8*i +: 8] == CHAR_SLASH);
    end
    path_after[0] = ~path_kept[0];
    for (int i = 1; i < 64; i++) begin
      path_after[i] = path_kept[i-1] & ~path_kept[i];
    end
    path_length = {path_kept[63], bit_index(path_after)};
  end

  // Step 1, slashes before each byte in its group of 8, and in each group.
  // These count slashes after the cut too, which is harmless, because only
  // slashes before the cut are looked at and every slash ahead of them is
  // before the cut as well.
  logic [63:0] any_slash;
  logic [63:0][2:0] slash_in_group;
  logic [7:0][3:0]  slash_group;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      any_slash[i] = raw_path_keep[i] & (raw_path[8*i +: 8] == CHAR_SLASH);
    end
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        slash_in_group[8*g+b] = '0;
        for (int k = 0; k < b; k++) begin
          slash_in_group[8*g+b] = slash_in_group[8*g+b] + 3'(any_slash[8*g+k]);
        end
      end
      slash_group[g] = '0;
      for (int k = 0; k < 8; k++) begin
        slash_group[g] = slash_group[g] + 4'(any_slash[8*g+k]);
      end
    end
  end

  // Transit register
  logic             transit_step;
  logic [511:0]     transit_host;
  logic [63:0]      transit_dot;
  logic [2:0]       transit_group_turn;
  logic [2:0]       transit_dot_turn;
  logic [3:0]       transit_error;
  logic [15:0]      transit_tag;
  logic [511:0]     transit_path;
  logic [63:0]      transit_slash;
  logic [6:0]       transit_path_length;
  logic [63:0][2:0] transit_slash_in_group;
  logic [7:0][3:0]  transit_slash_group;
  logic [63:0][4:0] transit_dots_in_group;
  logic [7:0][2:0]  transit_slash_before;

  assign transit_step = transit_state == TRANSIT_STEP;

  // Step 2, turn by whole groups of 8 bytes. The dot flags have their own
  // copy of the turn amount, which keeps the fan-out to 512 name bytes off
  // the dot count path.
  logic [1023:0] transit_host_twice;
  logic [127:0]  transit_dot_twice;
  logic [511:0]  name_turned;
  logic [63:0]   name_dot;

  assign transit_host_twice = {transit_host, transit_host};
  assign transit_dot_twice  = {transit_dot, transit_dot};
  assign name_turned        = transit_host_twice[64*int'(transit_group_turn) +: 512];
  assign name_dot           = transit_dot_twice[8*int'(transit_dot_turn) +: 64];

  // Step 2, dots at or right of each byte in its 16-byte group
  logic [63:0][3:0] dots_in_half;
  logic [63:0][4:0] dots_in_group;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      for (int b = 0; b < 8; b++) begin
        dots_in_half[8*h+b] = '0;
        for (int k = b; k < 8; k++) begin
          dots_in_half[8*h+b] = dots_in_half[8*h+b] + 4'(name_dot[8*h+k]);
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      if ((i % 16) < 8) begin
        dots_in_group[i] = 5'(dots_in_half[i]) + 5'(dots_in_half[i - (i % 16) + 8]);
      end else begin
        dots_in_group[i] = 5'(dots_in_half[i]);
      end
    end
  end

  // Step 2, slashes before each group of 8, a prefix sum in three levels
  logic [7:0][2:0] slash_sum_1;
  logic [7:0][2:0] slash_sum_2;
  logic [7:0][2:0] slash_sum_4;
  logic [7:0][2:0] slash_before;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      slash_sum_1[g] = add_saturated(transit_slash_group[g], 4'd0);
      if (g >= 1) begin
        slash_sum_1[g] = add_saturated(transit_slash_group[g], transit_slash_group[g-1]);
      end
    end
    for (int g = 0; g < 8; g++) begin
      slash_sum_2[g] = slash_sum_1[g];
      if (g >= 2) begin
        slash_sum_2[g] = add_saturated(4'(slash_sum_1[g]), 4'(slash_sum_1[g-2]));
      end
    end
    for (int g = 0; g < 8; g++) begin
      slash_sum_4[g] = slash_sum_2[g];
      if (g >= 4) begin
        slash_sum_4[g] = add_saturated(4'(slash_sum_2[g]), 4'(slash_sum_2[g-4]));
      end
    end
    slash_before[0] = '0;
    for (int g = 1; g < 8; g++) begin
      slash_before[g] = slash_sum_4[g-1];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      transit_host           <= host_turned;
      transit_dot            <= dot_turned;
      transit_group_turn     <= host_turn[5:3];
      transit_dot_turn       <= host_turn[5:3];
      transit_error          <= error_code;
      transit_tag            <= raw_tag;
      transit_path           <= path_byte;
      transit_slash          <= path_slash;
      transit_path_length    <= path_length;
      transit_slash_in_group <= slash_in_group;
      transit_slash_group    <= slash_group;
    end else if (transit_step) begin
      transit_host           <= name_turned;
      transit_dots_in_group  <= dots_in_group;
      transit_slash_before   <= slash_before;
    end
  end

  // Step 3, dots at or right of each byte
  logic [3:0][5:0]  dots_after_group;
  logic [63:0][5:0] dots;
  logic [5:0]       all_dots_and_one;

  always_comb begin
    dots_after_group[3] = '0;
    dots_after_group[2] = 6'(transit_dots_in_group[48]);
    dots_after_group[1] = 6'(transit_dots_in_group[32]) + 6'(transit_dots_in_group[48]);
    dots_after_group[0] = 6'(transit_dots_in_group[16]) + 6'(transit_dots_in_group[32]) + 6'(transit_dots_in_group[48]);
    for (int i = 0; i < 64; i++) begin
      dots[i] = 6'(transit_dots_in_group[i]) + dots_after_group[i/16];
    end
    all_dots_and_one = 6'(transit_dots_in_group[0]) + 6'(transit_dots_in_group[16]) + 6'(transit_dots_in_group[32]) + 6'(transit_dots_in_group[48]) + 6'd1;
  end

  // Step 3, slashes before each byte. The prefix of depth d ends at the
  // slash with d slashes before it, or at the end of the path.
  logic [63:0][2:0] slash_count;
  logic [4:0][63:0] slash_with;
  logic [4:0]       slash_found;
  logic [2:0]       slashes;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      slash_count[i] = add_saturated(4'(transit_slash_before[i/8]), 4'(transit_slash_in_group[i]));
    end
    for (int c = 0; c < 5; c++) begin
      for (int i = 0; i < 64; i++) begin
        slash_with[c][i] = transit_slash[i] & (slash_count[i] == 3'(c));
      end
      slash_found[c] = |slash_with[c];
    end
    if (slash_found[3]) begin
      slashes = 3'd4;
    end else if (slash_found[2]) begin
      slashes = 3'd3;
    end else if (slash_found[1]) begin
      slashes = 3'd2;
    end else if (slash_found[0]) begin
      slashes = 3'd1;
    end else begin
      slashes = 3'd0;
    end
  end

  // Step 3, labels, segments and prefix lengths
  logic            has_error;
  logic [5:0]      labels;
  logic [2:0]      segments;
  logic [3:0][6:0] prefix_len;

  assign has_error = transit_error != ERROR_NONE;
  assign labels    = has_error ? 6'd0 : all_dots_and_one;
  assign segments  = has_error ? 3'd0 : slashes;

  always_comb begin
    for (int d = 1; d <= 4; d++) begin
      if (3'(d) > slashes) begin
        prefix_len[d-1] = '0;
      end else if (slash_found[d]) begin
        prefix_len[d-1] = {1'b0, bit_index(slash_with[d])};
      end else begin
        prefix_len[d-1] = transit_path_length;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (move) begin
      norm_name       <= transit_host;
      norm_dots       <= dots;
      norm_labels     <= labels;
      norm_error      <= transit_error;
      norm_tag        <= transit_tag;
      norm_path       <= transit_path;
      norm_prefix_len <= prefix_len;
      norm_segments   <= segments;
    end
  end

  // assertion: a valid name never has more labels than its 64 bytes allow,
  // so no label count check is needed
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(norm_valid && norm_labels > 6'd32));
    end
  end

endmodule
