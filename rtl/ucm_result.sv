// Result formatter and output buffer. Results are packed into the 64-bit
// result word and queued in request order in the buffer, from which the output
// register at the east pins takes them. res_tready reaches only the output
// register's load enable and the read pointer. A request is let in only while
// the buffer has room for it beside every request taken before it that has
// not yet moved on to the output register.
module ucm_result #(
  parameter int OUT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_ready,

  input  logic        req_accepted,
  output logic        accept_ok,

  input  logic        fin_valid,
  input  logic [15:0] fin_tag,
  input  logic [3:0]  fin_error,
  input  logic [5:0]  fin_labels,
  input  logic [2:0]  fin_segments,
  input  logic [1:0]  fin_kind,
  input  logic [15:0] fin_category,
  input  logic [5:0]  fin_match,
  input  logic [2:0]  fin_depth,
  input  logic        fin_stash,
  input  logic [3:0]  fin_flags,

  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata
);

  localparam int WIDTH = 61;
  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 1);

  // Result word, bits 63 to 61 are zero. A request with an error reports
  // neither its labels nor its path prefixes.
  logic             good;
  logic [WIDTH-1:0] word;

  assign good = fin_error == 4'd0;
  assign word = {fin_flags, fin_segments & {3{good}}, fin_labels & {6{good}}, fin_error,
                 fin_stash, fin_depth, fin_match, fin_kind, fin_category, fin_tag};

  // Buffer, with a lap bit beside each index
  localparam int INDEX_BITS = $clog2(OUT_DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(OUT_DEPTH - 1);

  logic [OUT_DEPTH-1:0][WIDTH-1:0] buffer;
  logic [INDEX_BITS-1:0]           write_index;
  logic [INDEX_BITS-1:0]           read_index;
  logic                            write_lap;
  logic                            read_lap;
  logic                            buffer_empty;
  logic                            buffer_full;
  logic                            bypass;
  logic                            buffer_write;
  logic                            output_load;
  logic                            buffer_read;
  logic [WIDTH-1:0]                output_word;

  assign buffer_empty = (write_index == read_index) & (write_lap == read_lap);
  assign buffer_full  = (write_index == read_index) & (write_lap != read_lap);
  assign bypass       = buffer_empty & ~res_tvalid;
  assign buffer_write = fin_valid & ~bypass;

  // res_tready timing: one gate to the load enable and the read pointer
  assign output_load = res_tready | ~res_tvalid;
  assign buffer_read = output_load & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer[write_index] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_index <= '0;
      write_lap   <= 1'b0;
      read_index  <= '0;
      read_lap    <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_index <= (write_index == LAST) ? '0 : write_index + 1'b1;
        write_lap   <= write_lap ^ (write_index == LAST);
      end
      if (buffer_read) begin
        read_index <= (read_index == LAST) ? '0 : read_index + 1'b1;
        read_lap   <= read_lap ^ (read_index == LAST);
      end
    end
  end

  // Output register
  assign output_word = buffer_empty ? word : buffer[read_index];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_tvalid <= 1'b0;
    end else if (output_load) begin
      res_tvalid <= ~buffer_empty | (fin_valid & bypass);
    end
    if (output_load) begin
      res_tdata[WIDTH-1:0] <= output_word;
    end
  end

  assign res_tdata[63:WIDTH] = '0;

  // Requests taken whose results have not yet moved to the output register.
  // A move is seen a cycle late, from the read index or a bypass, which keeps
  // res_tready off the counter. accept_ok leaves without a register because
  // ucm_req_in registers it.
  logic [COUNT_BITS-1:0]  outstanding;
  logic [INDEX_BITS-1:0]  read_seen;
  logic                   bypassed;
  logic                   released;

  assign released  = (read_index != read_seen) | bypassed;
  assign accept_ok = core_ready & (outstanding < COUNT_BITS'(OUT_DEPTH));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_seen   <= '0;
      bypassed    <= 1'b0;
      outstanding <= '0;
    end else begin
      read_seen   <= read_index;
      bypassed    <= fin_valid & bypass;
      outstanding <= outstanding + COUNT_BITS'(req_accepted) - COUNT_BITS'(released);
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_rst) ~(buffer_write & buffer_full));
  assert property (@(posedge clk) disable iff (core_rst) outstanding <= COUNT_BITS'(OUT_DEPTH));

endmodule
