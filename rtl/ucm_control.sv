// Control: reset synchronizers, the register file on axil_clk and the insert
// engine on clk. Each reset is synchronized into both clocks, so that each
// side of the command handshake knows when both resets are asserted.
module ucm_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axil_clk,
  input  logic             axil_rst_n,

  // AXI4-Lite
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [11:0]      s_axil_awaddr,
  input  logic [2:0]       s_axil_awprot,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  input  logic [11:0]      s_axil_araddr,
  input  logic [2:0]       s_axil_arprot,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,

  // Core reset for all clk logic
  output logic             core_rst,
  output logic             core_ready,

  // Engine and arbiters
  output logic [19:0]      eng_req,
  output logic [1:0]       eng_op,
  output logic [7:0]       eng_row,
  output logic [43:0]      eng_sig,
  output logic             eng_slot,
  output logic [63:0]      eng_entry,
  input  logic [19:0]      eng_grant,
  input  logic             tile_rb_valid,
  input  logic             tile_rb_hit,
  input  logic             tile_rb_hit_slot,
  input  logic [1:0]       tile_rb_used,
  input  logic [63:0]      tile_rb_entry,

  // Engine to lookups
  output logic [3:0]       stash_valid,
  output logic [3:0]       stash_path,
  output logic [3:0][63:0] stash_entry,
  output logic [3:0][11:0] stash_bucket,
  output logic             flight_valid,
  output logic             flight_path,
  output logic [63:0]      flight_entry,
  output logic [11:0]      flight_bucket
);

  // Reset synchronizers
  logic core_rst_n_clk;
  logic axil_rst_n_axil;
  logic core_rst_n_axil;
  logic axil_rst_n_clk;

  ucm_sync u_sync_core (
    .clk    (clk),
    .arst_n (rst_n),
    .srst_n (core_rst_n_clk)
  );

  ucm_sync u_sync_axil (
    .clk    (axil_clk),
    .arst_n (axil_rst_n),
    .srst_n (axil_rst_n_axil)
  );

  ucm_sync u_sync_core_axil (
    .clk    (axil_clk),
    .arst_n (rst_n),
    .srst_n (core_rst_n_axil)
  );

  ucm_sync u_sync_axil_core (
    .clk    (clk),
    .arst_n (axil_rst_n),
    .srst_n (axil_rst_n_clk)
  );

  logic both_reset;

  assign core_rst   = ~core_rst_n_clk;
  assign both_reset = ~core_rst_n_clk & ~axil_rst_n_clk;

  // Command crossing
  logic         cmd_request;
  logic [1:0]   cmd_op;
  logic         cmd_path;
  logic [43:0]  cmd_sig;
  logic [11:0]  cmd_bucket;
  logic [15:0]  cmd_category;
  logic [3:0]   cmd_flags;
  logic         cmd_ack;
  logic [3:0]   result_outcome;
  logic [3:0]   result_kicks;
  logic         result_stash;
  logic [127:0] result_row;

  ucm_axil_regs u_regs (
    .axil_clk       (axil_clk),
    .axil_reset     (~axil_rst_n_axil),
    .core_reset     (~core_rst_n_axil),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .core_ready     (core_ready),
    .stash_valid    (stash_valid),
    .cmd_ack        (cmd_ack),
    .result_outcome (result_outcome),
    .result_kicks   (result_kicks),
    .result_stash   (result_stash),
    .result_row     (result_row),
    .cmd_request    (cmd_request),
    .cmd_op         (cmd_op),
    .cmd_path       (cmd_path),
    .cmd_sig        (cmd_sig),
    .cmd_bucket     (cmd_bucket),
    .cmd_category   (cmd_category),
    .cmd_flags      (cmd_flags)
  );

  ucm_insert_engine u_engine (
    .clk              (clk),
    .core_rst         (core_rst),
    .both_reset       (both_reset),
    .cmd_request      (cmd_request),
    .cmd_op           (cmd_op),
    .cmd_path         (cmd_path),
    .cmd_sig          (cmd_sig),
    .cmd_bucket       (cmd_bucket),
    .cmd_category     (cmd_category),
    .cmd_flags        (cmd_flags),
    .cmd_ack          (cmd_ack),
    .result_outcome   (result_outcome),
    .result_kicks     (result_kicks),
    .result_stash     (result_stash),
    .result_row       (result_row),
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
    .flight_bucket    (flight_bucket),
    .core_ready       (core_ready)
  );

endmodule
