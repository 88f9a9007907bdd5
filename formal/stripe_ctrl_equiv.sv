module stripe_ctrl_equiv #(
  parameter int UNITS = 7,
  parameter int FLUSH_COPIES = 17
) (
  input  logic             clk,
  input  logic             reset_request,
  input  logic             stripe_start,
  input  logic [15:0]      stripe_number,
  input  logic             stripe_begin,
  input  logic             stripe_end,
  input  logic             last_queued,
  input  logic             underrun,
  input  logic             stream_error,
  input  logic [3:0]       stream_error_cause,
  input  logic             tx_reset,
  input  logic             sdram_reset,
  input  logic             clock_lost,
  input  logic [UNITS-1:0] flushed,
  input  logic             resume,
  input  logic             restart_seen
);

  // reset in the first cycle, free after it
  logic initialized = 1'b0;
  logic rst;

  always_ff @(posedge clk)
    initialized <= 1'b1;
  assign rst = !initialized || reset_request;

  // both versions on the same inputs
  typedef struct packed {
    logic                    abort_hold;
    logic                    flush_req;
    logic [FLUSH_COPIES-1:0] flush_copy;
    logic                    discard_until_restart;
    logic                    wait_resume;
    logic                    stripe_open;
    logic [15:0]             last_stripe;
    logic [1:0]              outcome;
    logic [4:0]              abort_cause;
    logic                    abort_event;
    logic                    done_event;
    logic [15:0]             done_number;
    logic [31:0]             start_latency;
  } outputs_t;

  outputs_t old_out, new_out;

  rip_stripe_ctrl_before #(.UNITS(UNITS), .FLUSH_COPIES(FLUSH_COPIES)) old_ctrl (
    .clk, .rst, .stripe_start, .stripe_number, .stripe_begin, .stripe_end, .last_queued,
    .underrun, .stream_error, .stream_error_cause, .tx_reset, .sdram_reset, .clock_lost,
    .abort_hold            (old_out.abort_hold),
    .flush_req             (old_out.flush_req),
    .flush_copy            (old_out.flush_copy),
    .flushed,
    .resume, .restart_seen,
    .discard_until_restart (old_out.discard_until_restart),
    .wait_resume           (old_out.wait_resume),
    .stripe_open           (old_out.stripe_open),
    .last_stripe           (old_out.last_stripe),
    .outcome               (old_out.outcome),
    .abort_cause           (old_out.abort_cause),
    .abort_event           (old_out.abort_event),
    .done_event            (old_out.done_event),
    .done_number           (old_out.done_number),
    .start_latency         (old_out.start_latency)
  );

  rip_stripe_ctrl #(.UNITS(UNITS), .FLUSH_COPIES(FLUSH_COPIES)) new_ctrl (
    .clk, .rst, .stripe_start, .stripe_number, .stripe_begin, .stripe_end, .last_queued,
    .underrun, .stream_error, .stream_error_cause, .tx_reset, .sdram_reset, .clock_lost,
    .abort_hold            (new_out.abort_hold),
    .flush_req             (new_out.flush_req),
    .flush_copy            (new_out.flush_copy),
    .flushed,
    .resume, .restart_seen,
    .discard_until_restart (new_out.discard_until_restart),
    .wait_resume           (new_out.wait_resume),
    .stripe_open           (new_out.stripe_open),
    .last_stripe           (new_out.last_stripe),
    .outcome               (new_out.outcome),
    .abort_cause           (new_out.abort_cause),
    .abort_event           (new_out.abort_event),
    .done_event            (new_out.done_event),
    .done_number           (new_out.done_number),
    .start_latency         (new_out.start_latency)
  );

  // state of the two versions in step
  logic in_step;

  always_comb begin
    in_step = new_ctrl.state == old_ctrl.state &&
              new_ctrl.open_count == old_ctrl.open_count &&
              new_ctrl.open_any == (old_ctrl.open_count != '0) &&
              new_ctrl.open_many == (old_ctrl.open_count > 17'd1) &&
              new_ctrl.open_head == old_ctrl.open_head &&
              new_ctrl.open_tail == old_ctrl.open_tail &&
              new_ctrl.kept == old_ctrl.kept &&
              new_ctrl.now == old_ctrl.now &&
              new_ctrl.tx_reset_q == old_ctrl.tx_reset_q &&
              new_ctrl.sdram_reset_q == old_ctrl.sdram_reset_q &&
              new_ctrl.resume_seen == old_ctrl.resume_seen &&
              new_ctrl.restart_pending == old_ctrl.restart_pending &&
              new_ctrl.reset_last == old_ctrl.reset_last &&
              new_ctrl.reset_open == old_ctrl.reset_open &&
              new_ctrl.reset_number == old_ctrl.reset_number &&
              new_ctrl.pending == old_ctrl.pending &&
              new_ctrl.pending_reset == old_ctrl.pending_reset &&
              new_ctrl.pending_cause == old_ctrl.pending_cause &&
              new_ctrl.link_stop == old_ctrl.link_stop;
    for (int i = 0; i < 16; i++)
      in_step &= new_ctrl.open_number[i] == old_ctrl.open_number[i] &&
                 new_ctrl.open_time[i] == old_ctrl.open_time[i];
  end

  // Registers without a reset power up alike in both versions, and the new flags agree
  // with the count they stand for. From the second cycle on every output is compared, and
  // in_step is the invariant that lets induction close.
  always_comb
    if (!initialized) begin
      assume (in_step);
    end else begin
      assert (new_out == old_out);
      assert (in_step);
    end

endmodule
