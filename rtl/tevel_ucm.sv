// Top level of tevel-ucm: request capture, normalizer and lanes on the west
// side, the probe crossbar, resolve, path and result stages in the central
// channel, the register file and insert engine, and the twenty bank tiles.
// The tiles' read-back outputs are zero unless a read is returning, so they
// are ORed together and registered once for the engine.
module tevel_ucm
  import ucm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic         req_tvalid,
  output logic         req_tready,
  input  logic [255:0] req_tdata,
  input  logic [31:0]  req_tkeep,
  input  logic         req_tlast,
  input  logic [15:0]  req_tuser,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int TILES = 20;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Control
  logic             core_rst;
  logic             core_ready;
  logic [19:0]      eng_req;
  logic [1:0]       eng_op;
  logic [7:0]       eng_row;
  logic [43:0]      eng_sig;
  logic             eng_slot;
  logic [63:0]      eng_entry;
  logic [19:0]      eng_grant;
  logic             tile_rb_valid;
  logic             tile_rb_hit;
  logic             tile_rb_hit_slot;
  logic [1:0]       tile_rb_used;
  logic [63:0]      tile_rb_entry;
  logic [3:0]       stash_valid;
  logic [3:0]       stash_path;
  logic [3:0][63:0] stash_entry;
  logic [3:0][11:0] stash_bucket;
  logic             flight_valid;
  logic             flight_path;
  logic [63:0]      flight_entry;
  logic [11:0]      flight_bucket;

  ucm_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .core_rst         (core_rst),
    .core_ready       (core_ready),
    .eng_req          (eng_req),
    .eng_op           (eng_op),
    .eng_row          (eng_row),
    .eng_sig          (eng_sig),
    .eng_slot         (eng_slot),
    .eng_entry        (eng_entry),
    .eng_grant        (eng_grant),
    .tile_rb_valid    (tile_rb_valid),
    .tile_rb_hit      (tile_rb_hit),
    .tile_rb_hit_slot (tile_rb_hit_slot),
    .tile_rb_used     (tile_rb_used),
    .tile_rb_entry    (tile_rb_entry),
    .stash_valid      (stash_valid),
    .stash_path       (stash_path),
    .stash_entry      (stash_entry),
    .stash_bucket     (stash_bucket),
    .flight_valid     (flight_valid),
    .flight_path      (flight_path),
    .flight_entry     (flight_entry),
    .flight_bucket    (flight_bucket)
  );

  // Request capture
  logic         accept_ok;
  logic         req_accepted;
  logic         raw_valid;
  logic         raw_ready;
  logic [511:0] raw_host;
  logic [63:0]  raw_host_keep;
  logic [511:0] raw_path;
  logic [63:0]  raw_path_keep;
  logic [15:0]  raw_tag;
  logic         raw_frame_err;

  ucm_req_in u_req_in (
    .clk           (clk),
    .core_rst      (core_rst),
    .req_tvalid    (req_tvalid),
    .req_tready    (req_tready),
    .req_tdata     (req_tdata),
    .req_tkeep     (req_tkeep),
    .req_tlast     (req_tlast),
    .req_tuser     (req_tuser),
    .accept_ok     (accept_ok),
    .req_accepted  (req_accepted),
    .raw_valid     (raw_valid),
    .raw_ready     (raw_ready),
    .raw_host      (raw_host),
    .raw_host_keep (raw_host_keep),
    .raw_path      (raw_path),
    .raw_path_keep (raw_path_keep),
    .raw_tag       (raw_tag),
    .raw_frame_err (raw_frame_err)
  );

  // Normalizer
  logic             norm_valid;
  logic             norm_ready;
  logic [511:0]     norm_name;
  logic [63:0][5:0] norm_dots;
  logic [5:0]       norm_labels;
  logic [3:0]       norm_error;
  logic [15:0]      norm_tag;
  logic [511:0]     norm_path;
  logic [3:0][6:0]  norm_prefix_len;
  logic [2:0]       norm_segments;

  ucm_normalizer u_normalizer (
    .clk             (clk),
    .core_rst        (core_rst),
    .raw_valid       (raw_valid),
    .raw_ready       (raw_ready),
    .raw_host        (raw_host),
    .raw_host_keep   (raw_host_keep),
    .raw_path        (raw_path),
    .raw_path_keep   (raw_path_keep),
    .raw_tag         (raw_tag),
    .raw_frame_err   (raw_frame_err),
    .norm_valid      (norm_valid),
    .norm_ready      (norm_ready),
    .norm_name       (norm_name),
    .norm_dots       (norm_dots),
    .norm_labels     (norm_labels),
    .norm_error      (norm_error),
    .norm_tag        (norm_tag),
    .norm_path       (norm_path),
    .norm_prefix_len (norm_prefix_len),
    .norm_segments   (norm_segments)
  );

  // Lanes
  logic                   pass_valid;
  logic                   pass_room;
  logic [LANES-1:0]       pass_active;
  logic [LANES-1:0][43:0] pass_sig;
  logic [LANES-1:0][11:0] pass_bucket0;
  logic [LANES-1:0][11:0] pass_bucket1;
  logic [PASS_BITS-1:0]   pass_index;
  logic                   pass_last;
  logic [15:0]            req_tag;
  logic [3:0]             req_error;
  logic [5:0]             req_labels;
  logic [2:0]             req_segments;
  logic [3:0][63:0]       req_path_state;

  ucm_lanes u_lanes (
    .clk             (clk),
    .core_rst        (core_rst),
    .norm_valid      (norm_valid),
    .norm_ready      (norm_ready),
    .norm_name       (norm_name),
    .norm_dots       (norm_dots),
    .norm_labels     (norm_labels),
    .norm_error      (norm_error),
    .norm_tag        (norm_tag),
    .norm_path       (norm_path),
    .norm_prefix_len (norm_prefix_len),
    .norm_segments   (norm_segments),
    .pass_valid      (pass_valid),
    .pass_room       (pass_room),
    .pass_active     (pass_active),
    .pass_sig        (pass_sig),
    .pass_bucket0    (pass_bucket0),
    .pass_bucket1    (pass_bucket1),
    .pass_index      (pass_index),
    .pass_last       (pass_last),
    .req_tag         (req_tag),
    .req_error       (req_error),
    .req_labels      (req_labels),
    .req_segments    (req_segments),
    .req_path_state  (req_path_state)
  );

  // Tile ports, domain banks 0 to 15 and path banks 16 to 19
  logic [TILES-1:0]       tile_req_valid;
  logic [TILES-1:0][1:0]  tile_req_op;
  logic [TILES-1:0][7:0]  tile_req_row;
  logic [TILES-1:0][43:0] tile_req_sig;
  logic [TILES-1:0]       tile_req_slot;
  logic [TILES-1:0]       tile_resp_valid;
  logic [TILES-1:0]       tile_resp_hit;
  logic [TILES-1:0][15:0] tile_resp_category;
  logic [15:0][3:0]       tile_resp_flags;
  logic [TILES-1:0]       tile_rb_valid_each;
  logic [TILES-1:0]       tile_rb_hit_each;
  logic [TILES-1:0]       tile_rb_hit_slot_each;
  logic [TILES-1:0][1:0]  tile_rb_used_each;
  logic [TILES-1:0][63:0] tile_rb_entry_each;

  // Probe crossbar
  logic                      resolve_room;
  logic [1:0]                pass_head;
  logic [1:0]                pass_tail;
  logic [2*LANES-1:0]        probe_done;
  logic [2*LANES-1:0]        probe_hit;
  logic [2*LANES-1:0][15:0]  probe_category;
  logic [2*LANES-1:0][3:0]   probe_flags;
  logic [2*LANES-1:0][1:0]   probe_pass;

  ucm_probe_xbar u_probe_xbar (
    .clk                (clk),
    .core_rst           (core_rst),
    .pass_valid         (pass_valid),
    .pass_active        (pass_active),
    .pass_sig           (pass_sig),
    .pass_bucket0       (pass_bucket0),
    .pass_bucket1       (pass_bucket1),
    .pass_room          (pass_room),
    .resolve_room       (resolve_room),
    .pass_head          (pass_head),
    .pass_tail          (pass_tail),
    .eng_req            (eng_req[15:0]),
    .eng_op             (eng_op),
    .eng_row            (eng_row),
    .eng_sig            (eng_sig),
    .eng_slot           (eng_slot),
    .eng_grant          (eng_grant[15:0]),
    .tile_req_valid     (tile_req_valid[15:0]),
    .tile_req_op        (tile_req_op[15:0]),
    .tile_req_row       (tile_req_row[15:0]),
    .tile_req_sig       (tile_req_sig[15:0]),
    .tile_req_slot      (tile_req_slot[15:0]),
    .tile_resp_valid    (tile_resp_valid[15:0]),
    .tile_resp_hit      (tile_resp_hit[15:0]),
    .tile_resp_category (tile_resp_category[15:0]),
    .tile_resp_flags    (tile_resp_flags),
    .probe_done         (probe_done),
    .probe_hit          (probe_hit),
    .probe_category     (probe_category),
    .probe_flags        (probe_flags),
    .probe_pass         (probe_pass)
  );

  // Longest suffix
  logic             dom_valid;
  logic             dom_ready;
  logic [15:0]      dom_tag;
  logic [3:0]       dom_error;
  logic [5:0]       dom_labels;
  logic [2:0]       dom_segments;
  logic [3:0][63:0] dom_path_state;
  logic             dom_hit;
  logic [5:0]       dom_match;
  logic [15:0]      dom_category;
  logic [3:0]       dom_flags;
  logic [43:0]      dom_sig;
  logic             dom_stash;

  ucm_resolve u_resolve (
    .clk            (clk),
    .core_rst       (core_rst),
    .pass_valid     (pass_valid),
    .pass_active    (pass_active),
    .pass_sig       (pass_sig),
    .pass_index     (pass_index),
    .pass_last      (pass_last),
    .req_tag        (req_tag),
    .req_error      (req_error),
    .req_labels     (req_labels),
    .req_segments   (req_segments),
    .req_path_state (req_path_state),
    .resolve_room   (resolve_room),
    .pass_head      (pass_head),
    .pass_tail      (pass_tail),
    .probe_done     (probe_done),
    .probe_hit      (probe_hit),
    .probe_category (probe_category),
    .probe_flags    (probe_flags),
    .probe_pass     (probe_pass),
    .stash_valid    (stash_valid),
    .stash_path     (stash_path),
    .stash_entry    (stash_entry),
    .flight_valid   (flight_valid),
    .flight_path    (flight_path),
    .flight_entry   (flight_entry),
    .dom_valid      (dom_valid),
    .dom_ready      (dom_ready),
    .dom_tag        (dom_tag),
    .dom_error      (dom_error),
    .dom_labels     (dom_labels),
    .dom_segments   (dom_segments),
    .dom_path_state (dom_path_state),
    .dom_hit        (dom_hit),
    .dom_match      (dom_match),
    .dom_category   (dom_category),
    .dom_flags      (dom_flags),
    .dom_sig        (dom_sig),
    .dom_stash      (dom_stash)
  );

  // Path prefixes
  logic        fin_valid;
  logic [15:0] fin_tag;
  logic [3:0]  fin_error;
  logic [5:0]  fin_labels;
  logic [2:0]  fin_segments;
  logic [1:0]  fin_kind;
  logic [15:0] fin_category;
  logic [5:0]  fin_match;
  logic [2:0]  fin_depth;
  logic        fin_stash;
  logic [3:0]  fin_flags;

  ucm_path_probe u_path_probe (
    .clk                (clk),
    .core_rst           (core_rst),
    .dom_valid          (dom_valid),
    .dom_ready          (dom_ready),
    .dom_tag            (dom_tag),
    .dom_error          (dom_error),
    .dom_labels         (dom_labels),
    .dom_segments       (dom_segments),
    .dom_path_state     (dom_path_state),
    .dom_hit            (dom_hit),
    .dom_match          (dom_match),
    .dom_category       (dom_category),
    .dom_flags          (dom_flags),
    .dom_sig            (dom_sig),
    .dom_stash          (dom_stash),
    .eng_req            (eng_req[19:16]),
    .eng_op             (eng_op),
    .eng_row            (eng_row),
    .eng_sig            (eng_sig),
    .eng_slot           (eng_slot),
    .eng_grant          (eng_grant[19:16]),
    .stash_valid        (stash_valid),
    .stash_path         (stash_path),
    .stash_entry        (stash_entry),
    .stash_bucket       (stash_bucket),
    .flight_valid       (flight_valid),
    .flight_path        (flight_path),
    .flight_entry       (flight_entry),
    .flight_bucket      (flight_bucket),
    .tile_req_valid     (tile_req_valid[19:16]),
    .tile_req_op        (tile_req_op[19:16]),
    .tile_req_row       (tile_req_row[19:16]),
    .tile_req_sig       (tile_req_sig[19:16]),
    .tile_req_slot      (tile_req_slot[19:16]),
    .tile_resp_valid    (tile_resp_valid[19:16]),
    .tile_resp_hit      (tile_resp_hit[19:16]),
    .tile_resp_category (tile_resp_category[19:16]),
    .fin_valid          (fin_valid),
    .fin_tag            (fin_tag),
    .fin_error          (fin_error),
    .fin_labels         (fin_labels),
    .fin_segments       (fin_segments),
    .fin_kind           (fin_kind),
    .fin_category       (fin_category),
    .fin_match          (fin_match),
    .fin_depth          (fin_depth),
    .fin_stash          (fin_stash),
    .fin_flags          (fin_flags)
  );

  // Results
  ucm_result u_result (
    .clk          (clk),
    .core_rst     (core_rst),
    .core_ready   (core_ready),
    .req_accepted (req_accepted),
    .accept_ok    (accept_ok),
    .fin_valid    (fin_valid),
    .fin_tag      (fin_tag),
    .fin_error    (fin_error),
    .fin_labels   (fin_labels),
    .fin_segments (fin_segments),
    .fin_kind     (fin_kind),
    .fin_category (fin_category),
    .fin_match    (fin_match),
    .fin_depth    (fin_depth),
    .fin_stash    (fin_stash),
    .fin_flags    (fin_flags),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata)
  );

  // Read-back to the engine
  logic        rb_any_valid;
  logic        rb_any_hit;
  logic        rb_any_hit_slot;
  logic [1:0]  rb_any_used;
  logic [63:0] rb_any_entry;

  always_comb begin
    rb_any_valid    = 1'b0;
    rb_any_hit      = 1'b0;
    rb_any_hit_slot = 1'b0;
    rb_any_used     = '0;
    rb_any_entry    = '0;
    for (int t = 0; t < TILES; t++) begin
      rb_any_valid    = rb_any_valid | tile_rb_valid_each[t];
      rb_any_hit      = rb_any_hit | tile_rb_hit_each[t];
      rb_any_hit_slot = rb_any_hit_slot | tile_rb_hit_slot_each[t];
      rb_any_used     = rb_any_used | tile_rb_used_each[t];
      rb_any_entry    = rb_any_entry | tile_rb_entry_each[t];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tile_rb_valid <= 1'b0;
    end else begin
      tile_rb_valid <= rb_any_valid;
    end
    tile_rb_hit      <= rb_any_hit;
    tile_rb_hit_slot <= rb_any_hit_slot;
    tile_rb_used     <= rb_any_used;
    tile_rb_entry    <= rb_any_entry;
  end

  // Bank tiles. Their chains are stitched after placement, and the path
  // tiles' slot and flags are not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  ucm_bank u_bank_d0 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[0]),
    .req_op        (tile_req_op[0]),
    .req_row       (tile_req_row[0]),
    .req_sig       (tile_req_sig[0]),
    .req_slot      (tile_req_slot[0]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[0]),
    .resp_hit      (tile_resp_hit[0]),
    .resp_slot     (),
    .resp_category (tile_resp_category[0]),
    .resp_flags    (tile_resp_flags[0]),
    .rb_valid      (tile_rb_valid_each[0]),
    .rb_hit        (tile_rb_hit_each[0]),
    .rb_hit_slot   (tile_rb_hit_slot_each[0]),
    .rb_used       (tile_rb_used_each[0]),
    .rb_entry      (tile_rb_entry_each[0])
  );

  ucm_bank u_bank_d1 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[1]),
    .req_op        (tile_req_op[1]),
    .req_row       (tile_req_row[1]),
    .req_sig       (tile_req_sig[1]),
    .req_slot      (tile_req_slot[1]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[1]),
    .resp_hit      (tile_resp_hit[1]),
    .resp_slot     (),
    .resp_category (tile_resp_category[1]),
    .resp_flags    (tile_resp_flags[1]),
    .rb_valid      (tile_rb_valid_each[1]),
    .rb_hit        (tile_rb_hit_each[1]),
    .rb_hit_slot   (tile_rb_hit_slot_each[1]),
    .rb_used       (tile_rb_used_each[1]),
    .rb_entry      (tile_rb_entry_each[1])
  );

  ucm_bank u_bank_d2 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[2]),
    .req_op        (tile_req_op[2]),
    .req_row       (tile_req_row[2]),
    .req_sig       (tile_req_sig[2]),
    .req_slot      (tile_req_slot[2]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[2]),
    .resp_hit      (tile_resp_hit[2]),
    .resp_slot     (),
    .resp_category (tile_resp_category[2]),
    .resp_flags    (tile_resp_flags[2]),
    .rb_valid      (tile_rb_valid_each[2]),
    .rb_hit        (tile_rb_hit_each[2]),
    .rb_hit_slot   (tile_rb_hit_slot_each[2]),
    .rb_used       (tile_rb_used_each[2]),
    .rb_entry      (tile_rb_entry_each[2])
  );

  ucm_bank u_bank_d3 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[3]),
    .req_op        (tile_req_op[3]),
    .req_row       (tile_req_row[3]),
    .req_sig       (tile_req_sig[3]),
    .req_slot      (tile_req_slot[3]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[3]),
    .resp_hit      (tile_resp_hit[3]),
    .resp_slot     (),
    .resp_category (tile_resp_category[3]),
    .resp_flags    (tile_resp_flags[3]),
    .rb_valid      (tile_rb_valid_each[3]),
    .rb_hit        (tile_rb_hit_each[3]),
    .rb_hit_slot   (tile_rb_hit_slot_each[3]),
    .rb_used       (tile_rb_used_each[3]),
    .rb_entry      (tile_rb_entry_each[3])
  );

  ucm_bank u_bank_d4 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[4]),
    .req_op        (tile_req_op[4]),
    .req_row       (tile_req_row[4]),
    .req_sig       (tile_req_sig[4]),
    .req_slot      (tile_req_slot[4]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[4]),
    .resp_hit      (tile_resp_hit[4]),
    .resp_slot     (),
    .resp_category (tile_resp_category[4]),
    .resp_flags    (tile_resp_flags[4]),
    .rb_valid      (tile_rb_valid_each[4]),
    .rb_hit        (tile_rb_hit_each[4]),
    .rb_hit_slot   (tile_rb_hit_slot_each[4]),
    .rb_used       (tile_rb_used_each[4]),
    .rb_entry      (tile_rb_entry_each[4])
  );

  ucm_bank u_bank_d5 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[5]),
    .req_op        (tile_req_op[5]),
    .req_row       (tile_req_row[5]),
    .req_sig       (tile_req_sig[5]),
    .req_slot      (tile_req_slot[5]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[5]),
    .resp_hit      (tile_resp_hit[5]),
    .resp_slot     (),
    .resp_category (tile_resp_category[5]),
    .resp_flags    (tile_resp_flags[5]),
    .rb_valid      (tile_rb_valid_each[5]),
    .rb_hit        (tile_rb_hit_each[5]),
    .rb_hit_slot   (tile_rb_hit_slot_each[5]),
    .rb_used       (tile_rb_used_each[5]),
    .rb_entry      (tile_rb_entry_each[5])
  );

  ucm_bank u_bank_d6 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[6]),
    .req_op        (tile_req_op[6]),
    .req_row       (tile_req_row[6]),
    .req_sig       (tile_req_sig[6]),
    .req_slot      (tile_req_slot[6]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[6]),
    .resp_hit      (tile_resp_hit[6]),
    .resp_slot     (),
    .resp_category (tile_resp_category[6]),
    .resp_flags    (tile_resp_flags[6]),
    .rb_valid      (tile_rb_valid_each[6]),
    .rb_hit        (tile_rb_hit_each[6]),
    .rb_hit_slot   (tile_rb_hit_slot_each[6]),
    .rb_used       (tile_rb_used_each[6]),
    .rb_entry      (tile_rb_entry_each[6])
  );

  ucm_bank u_bank_d7 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[7]),
    .req_op        (tile_req_op[7]),
    .req_row       (tile_req_row[7]),
    .req_sig       (tile_req_sig[7]),
    .req_slot      (tile_req_slot[7]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[7]),
    .resp_hit      (tile_resp_hit[7]),
    .resp_slot     (),
    .resp_category (tile_resp_category[7]),
    .resp_flags    (tile_resp_flags[7]),
    .rb_valid      (tile_rb_valid_each[7]),
    .rb_hit        (tile_rb_hit_each[7]),
    .rb_hit_slot   (tile_rb_hit_slot_each[7]),
    .rb_used       (tile_rb_used_each[7]),
    .rb_entry      (tile_rb_entry_each[7])
  );

  ucm_bank u_bank_d8 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[8]),
    .req_op        (tile_req_op[8]),
    .req_row       (tile_req_row[8]),
    .req_sig       (tile_req_sig[8]),
    .req_slot      (tile_req_slot[8]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[8]),
    .resp_hit      (tile_resp_hit[8]),
    .resp_slot     (),
    .resp_category (tile_resp_category[8]),
    .resp_flags    (tile_resp_flags[8]),
    .rb_valid      (tile_rb_valid_each[8]),
    .rb_hit        (tile_rb_hit_each[8]),
    .rb_hit_slot   (tile_rb_hit_slot_each[8]),
    .rb_used       (tile_rb_used_each[8]),
    .rb_entry      (tile_rb_entry_each[8])
  );

  ucm_bank u_bank_d9 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[9]),
    .req_op        (tile_req_op[9]),
    .req_row       (tile_req_row[9]),
    .req_sig       (tile_req_sig[9]),
    .req_slot      (tile_req_slot[9]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[9]),
    .resp_hit      (tile_resp_hit[9]),
    .resp_slot     (),
    .resp_category (tile_resp_category[9]),
    .resp_flags    (tile_resp_flags[9]),
    .rb_valid      (tile_rb_valid_each[9]),
    .rb_hit        (tile_rb_hit_each[9]),
    .rb_hit_slot   (tile_rb_hit_slot_each[9]),
    .rb_used       (tile_rb_used_each[9]),
    .rb_entry      (tile_rb_entry_each[9])
  );

  ucm_bank u_bank_d10 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[10]),
    .req_op        (tile_req_op[10]),
    .req_row       (tile_req_row[10]),
    .req_sig       (tile_req_sig[10]),
    .req_slot      (tile_req_slot[10]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[10]),
    .resp_hit      (tile_resp_hit[10]),
    .resp_slot     (),
    .resp_category (tile_resp_category[10]),
    .resp_flags    (tile_resp_flags[10]),
    .rb_valid      (tile_rb_valid_each[10]),
    .rb_hit        (tile_rb_hit_each[10]),
    .rb_hit_slot   (tile_rb_hit_slot_each[10]),
    .rb_used       (tile_rb_used_each[10]),
    .rb_entry      (tile_rb_entry_each[10])
  );

  ucm_bank u_bank_d11 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[11]),
    .req_op        (tile_req_op[11]),
    .req_row       (tile_req_row[11]),
    .req_sig       (tile_req_sig[11]),
    .req_slot      (tile_req_slot[11]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[11]),
    .resp_hit      (tile_resp_hit[11]),
    .resp_slot     (),
    .resp_category (tile_resp_category[11]),
    .resp_flags    (tile_resp_flags[11]),
    .rb_valid      (tile_rb_valid_each[11]),
    .rb_hit        (tile_rb_hit_each[11]),
    .rb_hit_slot   (tile_rb_hit_slot_each[11]),
    .rb_used       (tile_rb_used_each[11]),
    .rb_entry      (tile_rb_entry_each[11])
  );

  ucm_bank u_bank_d12 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[12]),
    .req_op        (tile_req_op[12]),
    .req_row       (tile_req_row[12]),
    .req_sig       (tile_req_sig[12]),
    .req_slot      (tile_req_slot[12]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[12]),
    .resp_hit      (tile_resp_hit[12]),
    .resp_slot     (),
    .resp_category (tile_resp_category[12]),
    .resp_flags    (tile_resp_flags[12]),
    .rb_valid      (tile_rb_valid_each[12]),
    .rb_hit        (tile_rb_hit_each[12]),
    .rb_hit_slot   (tile_rb_hit_slot_each[12]),
    .rb_used       (tile_rb_used_each[12]),
    .rb_entry      (tile_rb_entry_each[12])
  );

  ucm_bank u_bank_d13 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[13]),
    .req_op        (tile_req_op[13]),
    .req_row       (tile_req_row[13]),
    .req_sig       (tile_req_sig[13]),
    .req_slot      (tile_req_slot[13]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[13]),
    .resp_hit      (tile_resp_hit[13]),
    .resp_slot     (),
    .resp_category (tile_resp_category[13]),
    .resp_flags    (tile_resp_flags[13]),
    .rb_valid      (tile_rb_valid_each[13]),
    .rb_hit        (tile_rb_hit_each[13]),
    .rb_hit_slot   (tile_rb_hit_slot_each[13]),
    .rb_used       (tile_rb_used_each[13]),
    .rb_entry      (tile_rb_entry_each[13])
  );

  ucm_bank u_bank_d14 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[14]),
    .req_op        (tile_req_op[14]),
    .req_row       (tile_req_row[14]),
    .req_sig       (tile_req_sig[14]),
    .req_slot      (tile_req_slot[14]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[14]),
    .resp_hit      (tile_resp_hit[14]),
    .resp_slot     (),
    .resp_category (tile_resp_category[14]),
    .resp_flags    (tile_resp_flags[14]),
    .rb_valid      (tile_rb_valid_each[14]),
    .rb_hit        (tile_rb_hit_each[14]),
    .rb_hit_slot   (tile_rb_hit_slot_each[14]),
    .rb_used       (tile_rb_used_each[14]),
    .rb_entry      (tile_rb_entry_each[14])
  );

  ucm_bank u_bank_d15 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[15]),
    .req_op        (tile_req_op[15]),
    .req_row       (tile_req_row[15]),
    .req_sig       (tile_req_sig[15]),
    .req_slot      (tile_req_slot[15]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[15]),
    .resp_hit      (tile_resp_hit[15]),
    .resp_slot     (),
    .resp_category (tile_resp_category[15]),
    .resp_flags    (tile_resp_flags[15]),
    .rb_valid      (tile_rb_valid_each[15]),
    .rb_hit        (tile_rb_hit_each[15]),
    .rb_hit_slot   (tile_rb_hit_slot_each[15]),
    .rb_used       (tile_rb_used_each[15]),
    .rb_entry      (tile_rb_entry_each[15])
  );

  ucm_bank u_bank_p0 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[16]),
    .req_op        (tile_req_op[16]),
    .req_row       (tile_req_row[16]),
    .req_sig       (tile_req_sig[16]),
    .req_slot      (tile_req_slot[16]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[16]),
    .resp_hit      (tile_resp_hit[16]),
    .resp_slot     (),
    .resp_category (tile_resp_category[16]),
    .resp_flags    (),
    .rb_valid      (tile_rb_valid_each[16]),
    .rb_hit        (tile_rb_hit_each[16]),
    .rb_hit_slot   (tile_rb_hit_slot_each[16]),
    .rb_used       (tile_rb_used_each[16]),
    .rb_entry      (tile_rb_entry_each[16])
  );

  ucm_bank u_bank_p1 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[17]),
    .req_op        (tile_req_op[17]),
    .req_row       (tile_req_row[17]),
    .req_sig       (tile_req_sig[17]),
    .req_slot      (tile_req_slot[17]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[17]),
    .resp_hit      (tile_resp_hit[17]),
    .resp_slot     (),
    .resp_category (tile_resp_category[17]),
    .resp_flags    (),
    .rb_valid      (tile_rb_valid_each[17]),
    .rb_hit        (tile_rb_hit_each[17]),
    .rb_hit_slot   (tile_rb_hit_slot_each[17]),
    .rb_used       (tile_rb_used_each[17]),
    .rb_entry      (tile_rb_entry_each[17])
  );

  ucm_bank u_bank_p2 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[18]),
    .req_op        (tile_req_op[18]),
    .req_row       (tile_req_row[18]),
    .req_sig       (tile_req_sig[18]),
    .req_slot      (tile_req_slot[18]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[18]),
    .resp_hit      (tile_resp_hit[18]),
    .resp_slot     (),
    .resp_category (tile_resp_category[18]),
    .resp_flags    (),
    .rb_valid      (tile_rb_valid_each[18]),
    .rb_hit        (tile_rb_hit_each[18]),
    .rb_hit_slot   (tile_rb_hit_slot_each[18]),
    .rb_used       (tile_rb_used_each[18]),
    .rb_entry      (tile_rb_entry_each[18])
  );

  ucm_bank u_bank_p3 (
    .clk           (clk),
    .rst_n         (~core_rst),
    .scan_en       (scan_en),
    .scan_in       (1'b0),
    .scan_out      (),
    .req_valid     (tile_req_valid[19]),
    .req_op        (tile_req_op[19]),
    .req_row       (tile_req_row[19]),
    .req_sig       (tile_req_sig[19]),
    .req_slot      (tile_req_slot[19]),
    .wr_entry      (eng_entry),
    .resp_valid    (tile_resp_valid[19]),
    .resp_hit      (tile_resp_hit[19]),
    .resp_slot     (),
    .resp_category (tile_resp_category[19]),
    .resp_flags    (),
    .rb_valid      (tile_rb_valid_each[19]),
    .rb_hit        (tile_rb_hit_each[19]),
    .rb_hit_slot   (tile_rb_hit_slot_each[19]),
    .rb_used       (tile_rb_used_each[19]),
    .rb_entry      (tile_rb_entry_each[19])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
