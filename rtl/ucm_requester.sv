// One probe requester, for one bucket of one lane. Its probes wait in a
// two-entry queue in pass order, and a grant from the bank's arbiter loads the
// head into the request register, whose one-hot bank select drives the
// crossbar. The tile's response lands in the result register four cycles
// later. A head equal to the last probe, whose result is back with no write to
// its row since, reports that result again without a bank cycle.
module ucm_requester (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        push,
  input  logic [43:0] push_sig,
  input  logic [11:0] push_bucket,
  input  logic [1:0]  push_pass,
  output logic        room,

  input  logic [1:0]  pass_head,
  output logic [15:0] bank_want,
  output logic [3:0]  want_age,
  input  logic        grant,
  input  logic [15:0] write_banks,
  input  logic [7:0]  write_row,

  output logic [15:0] req_select,
  output logic [7:0]  req_row,
  output logic [43:0] req_sig,

  output logic [15:0] return_select,
  input  logic        return_hit,
  input  logic [15:0] return_category,
  input  logic [3:0]  return_flags,

  output logic        probe_done,
  output logic        probe_hit,
  output logic [15:0] probe_category,
  output logic [3:0]  probe_flags,
  output logic [1:0]  probe_pass
);

  // Queue of two entries. Each entry keeps its pass's age relative to the
  // oldest pass, as a one-hot code that shifts down when that pass retires,
  // and whether it equals the probe that will go just before it.
  logic [1:0]       queue_valid;
  logic [1:0][43:0] queue_sig;
  logic [1:0][11:0] queue_bucket;
  logic [1:0][1:0]  queue_pass;
  logic [1:0][3:0]  queue_age;
  logic [1:0]       queue_match;
  logic             read_ptr;
  logic             write_ptr;
  logic [1:0]       seen_head;

  logic             head_valid;
  logic [43:0]      head_sig;
  logic [11:0]      head_bucket;
  logic [1:0]       head_pass;

  assign head_valid  = queue_valid[read_ptr];
  assign head_sig    = queue_sig[read_ptr];
  assign head_bucket = queue_bucket[read_ptr];
  assign head_pass   = queue_pass[read_ptr];

  // Last probe, kept in the request register
  logic        req_valid;
  logic [3:0]  last_bank;
  logic [1:0]  req_pass;
  logic        last_valid;
  logic        last_stale;

  // Return pipeline
  logic        flight_valid_1;
  logic        flight_valid_2;
  logic        return_valid;
  logic [3:0]  flight_bank_1;
  logic [3:0]  flight_bank_2;
  logic [1:0]  flight_pass_1;
  logic [1:0]  flight_pass_2;
  logic [1:0]  flight_pass_3;

  // Push compares and age. Ages count from seen_head, a cycle behind
  // pass_head, so that the arbiters see only stored ages, which shift down
  // as seen_head follows pass_head.
  logic       push_is_head;
  logic       push_is_last;
  logic [1:0] push_age;
  logic       retire;

  assign push_is_head = {push_sig, push_bucket} == {head_sig, head_bucket};
  assign push_is_last = {push_sig, push_bucket} == {req_sig, last_bank, req_row};
  assign push_age     = push_pass - pass_head;
  assign retire       = pass_head != seen_head;

  // Reuse decision
  logic in_flight;
  logic same_as_last;
  logic reuse;
  logic wants;
  logic pop;

  assign in_flight    = req_valid | flight_valid_1 | flight_valid_2 | return_valid;
  assign same_as_last = head_valid & queue_match[read_ptr] & last_valid & ~last_stale;
  assign reuse        = same_as_last & ~in_flight;
  assign wants        = head_valid & ~same_as_last;
  assign pop          = grant | reuse;
  assign room         = ~&queue_valid;
  assign want_age     = queue_age[read_ptr];

  always_comb begin
    bank_want = '0;
    bank_want[head_bucket[11:8]] = wants;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_valid <= '0;
      read_ptr    <= 1'b0;
      write_ptr   <= 1'b0;
      seen_head   <= pass_head;
    end else begin
      if (pop) begin
        queue_valid[read_ptr] <= 1'b0;
        read_ptr <= ~read_ptr;
      end
      if (push) begin
        queue_valid[write_ptr] <= 1'b1;
        write_ptr <= ~write_ptr;
      end
      seen_head <= pass_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_ptr == 1'(i)) begin
        queue_sig[i]    <= push_sig;
        queue_bucket[i] <= push_bucket;
        queue_pass[i]   <= push_pass;
        queue_match[i]  <= head_valid ? push_is_head : push_is_last;
        queue_age[i]    <= 4'b0001 << push_age;
      end else if (retire) begin
        queue_age[i] <= queue_age[i] >> 1;
      end
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_valid  <= 1'b0;
      req_select <= '0;
      last_valid <= 1'b0;
      last_stale <= 1'b1;
    end else begin
      req_valid  <= grant;
      req_select <= '0;
      if (grant) begin
        req_select[head_bucket[11:8]] <= 1'b1;
        last_valid <= 1'b1;
        last_stale <= 1'b0;
      end else if (write_banks[last_bank] && write_row == req_row) begin
        last_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      req_row   <= head_bucket[7:0];
      req_sig   <= head_sig;
      last_bank <= head_bucket[11:8];
      req_pass  <= head_pass;
    end
  end

  // Return pipeline, three stages behind the request register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      flight_valid_1 <= 1'b0;
      flight_valid_2 <= 1'b0;
      return_valid   <= 1'b0;
      return_select  <= '0;
    end else begin
      flight_valid_1 <= req_valid;
      flight_valid_2 <= flight_valid_1;
      return_valid   <= flight_valid_2;
      return_select  <= '0;
      if (flight_valid_2) begin
        return_select[flight_bank_2] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_bank_1 <= last_bank;
    flight_bank_2 <= flight_bank_1;
    flight_pass_1 <= req_pass;
    flight_pass_2 <= flight_pass_1;
    flight_pass_3 <= flight_pass_2;
  end

  // Result register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      probe_done <= 1'b0;
    end else begin
      probe_done <= return_valid | reuse;
    end
    if (return_valid) begin
      probe_hit      <= return_hit;
      probe_category <= return_category;
      probe_flags    <= return_flags;
    end
    probe_pass <= return_valid ? flight_pass_3 : head_pass;
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_rst) grant |-> wants);
  assert property (@(posedge clk) disable iff (core_rst) push |-> room);
  assert property (@(posedge clk) disable iff (core_rst) wants |-> $onehot(want_age));
  assert property (@(posedge clk) disable iff (core_rst) ~(reuse && return_valid));

endmodule
