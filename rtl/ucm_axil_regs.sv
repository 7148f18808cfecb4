// Register file on axil_clk. It takes an AXI4-Lite write with its address and
// data together, and one read, each one cycle after the master shows it, so
// that every port output comes from a flop. A command copies the key fields
// into the command registers, which the engine reads on clk until it
// acknowledges, and toggles the request; the result is taken when the
// acknowledge toggle follows.
module ucm_axil_regs (
  input  logic         axil_clk,
  input  logic         axil_reset,
  input  logic         core_reset,

  // AXI4-Lite
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // From the core, read on axil_clk
  input  logic         core_ready,
  input  logic [3:0]   stash_valid,
  input  logic         cmd_ack,
  input  logic [3:0]   result_outcome,
  input  logic [3:0]   result_kicks,
  input  logic         result_stash,
  input  logic [127:0] result_row,

  // Command registers, read by the engine
  output logic         cmd_request,
  output logic [1:0]   cmd_op,
  output logic         cmd_path,
  output logic [43:0]  cmd_sig,
  output logic [11:0]  cmd_bucket,
  output logic [15:0]  cmd_category,
  output logic [3:0]   cmd_flags
);

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_KEY_LO  = 12'h010;
  localparam logic [11:0] ADDR_KEY_HI  = 12'h014;
  localparam logic [11:0] ADDR_BUCKET  = 12'h018;
  localparam logic [11:0] ADDR_DATA    = 12'h01c;
  localparam logic [11:0] ADDR_RESULT  = 12'h020;
  localparam logic [11:0] ADDR_ROW0    = 12'h030;
  localparam logic [11:0] ADDR_ROW1    = 12'h034;
  localparam logic [11:0] ADDR_ROW2    = 12'h038;
  localparam logic [11:0] ADDR_ROW3    = 12'h03c;

  localparam logic [31:0] ID_VALUE = 32'h55434d31;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [3:0]  OUT_ROW  = 4'd7;

  // Core state seen on axil_clk
  logic       ready_seen;
  logic [3:0] stash_seen;
  logic       ack_seen;
  logic       ack_done;
  logic       busy;
  logic       ready;
  logic       both_reset;

  always_ff @(posedge axil_clk) begin
    ready_seen <= core_ready;
    stash_seen <= stash_valid;
  end

  assign busy       = cmd_request != ack_done;
  assign ready      = ready_seen & ~core_reset;
  assign both_reset = axil_reset & core_reset;

  // Register file
  logic [31:0]  key_lo;
  logic [11:0]  key_hi;
  logic [11:0]  bucket;
  logic [19:0]  data;
  logic [8:0]   result;
  logic [127:0] row;

  // Write decode
  logic write_ready;
  logic write_error;
  logic command_taken;

  always_comb begin
    write_error = s_axil_wstrb != 4'hf;
    case (s_axil_awaddr)
      ADDR_KEY_LO, ADDR_KEY_HI, ADDR_BUCKET, ADDR_DATA: begin
      end
      ADDR_COMMAND: begin
        if (busy || !ready || s_axil_wdata[1:0] == 2'd3) begin
          write_error = 1'b1;
        end
      end
      default: begin
        write_error = 1'b1;
      end
    endcase
  end

  assign command_taken = write_ready && !write_error && s_axil_awaddr == ADDR_COMMAND;

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
      key_lo        <= '0;
      key_hi        <= '0;
      bucket        <= '0;
      data          <= '0;
    end else begin
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (write_ready) begin
        write_ready   <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_error ? SLVERR : OKAY;
        if (!write_error) begin
          case (s_axil_awaddr)
            ADDR_KEY_LO: key_lo <= s_axil_wdata;
            ADDR_KEY_HI: key_hi <= s_axil_wdata[11:0];
            ADDR_BUCKET: bucket <= s_axil_wdata[11:0];
            ADDR_DATA:   data   <= s_axil_wdata[19:0];
            default: begin
            end
          endcase
        end
      end else if (s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid) begin
        write_ready <= 1'b1;
      end
    end
  end

  // The command registers keep their value through axil_rst_n, since the
  // engine may still be reading them.
  always_ff @(posedge axil_clk) begin
    if (command_taken) begin
      cmd_op       <= s_axil_wdata[1:0];
      cmd_path     <= s_axil_wdata[2];
      cmd_sig      <= {key_hi, key_lo};
      cmd_bucket   <= bucket;
      cmd_category <= data[15:0];
      cmd_flags    <= data[19:16];
    end
  end

  // Command handshake. The request toggle and the acknowledge that the
  // register file has taken are cleared only when both resets are asserted.
  // During axil_rst_n alone the acknowledge is held back, so the result of a
  // command that ends meanwhile is written to RESULT once the reset ends.
  always_ff @(posedge axil_clk) begin
    if (both_reset) begin
      cmd_request <= 1'b0;
      ack_seen    <= 1'b0;
      ack_done    <= 1'b0;
    end else begin
      ack_seen <= cmd_ack;
      if (!axil_reset) begin
        ack_done <= ack_seen;
      end
      if (command_taken) begin
        cmd_request <= ~cmd_request;
      end
    end
  end

  // Result of the last command
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      result <= '0;
      row    <= '0;
    end else if (ack_seen != ack_done) begin
      result <= {result_stash, result_kicks, result_outcome};
      if (result_outcome == OUT_ROW) begin
        row <= result_row;
      end
    end
  end

  // Read
  logic        read_ready;
  logic        read_error;
  logic [31:0] read_value;
  logic [2:0]  stash_count;

  assign stash_count = 3'(stash_seen[0]) + 3'(stash_seen[1]) + 3'(stash_seen[2]) + 3'(stash_seen[3]);

  always_comb begin
    read_error = 1'b0;
    read_value = '0;
    case (s_axil_araddr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_STATUS:  read_value = {27'd0, stash_count, ready, busy};
      ADDR_COMMAND: read_value = '0;
      ADDR_KEY_LO:  read_value = key_lo;
      ADDR_KEY_HI:  read_value = {20'd0, key_hi};
      ADDR_BUCKET:  read_value = {20'd0, bucket};
      ADDR_DATA:    read_value = {12'd0, data};
      ADDR_RESULT:  read_value = {23'd0, result};
      ADDR_ROW0:    read_value = row[31:0];
      ADDR_ROW1:    read_value = row[63:32];
      ADDR_ROW2:    read_value = row[95:64];
      ADDR_ROW3:    read_value = row[127:96];
      default:      read_error = 1'b1;
    endcase
  end

  assign s_axil_arready = read_ready;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= '0;
      s_axil_rresp  <= OKAY;
    end else begin
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
      if (read_ready) begin
        read_ready    <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rdata  <= read_value;
        s_axil_rresp  <= read_error ? SLVERR : OKAY;
      end else if (s_axil_arvalid && !s_axil_rvalid) begin
        read_ready <= 1'b1;
      end
    end
  end

endmodule
