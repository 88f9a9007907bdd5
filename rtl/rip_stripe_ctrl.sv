module rip_stripe_ctrl #(
  parameter int UNITS = 7,
  parameter int FLUSH_COPIES = 1
) (
  input  logic             clk,
  input  logic             rst,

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

  output logic             abort_hold,
  output logic             flush_req,
  output logic [FLUSH_COPIES-1:0] flush_copy,
  input  logic [UNITS-1:0] flushed,

  input  logic             resume,
  input  logic             restart_seen,
  output logic             discard_until_restart,
  output logic             wait_resume,

  output logic             stripe_open,
  output logic [15:0]      last_stripe,
  output logic [1:0]       outcome,
  output logic [4:0]       abort_cause,
  output logic             abort_event,
  output logic             done_event,
  output logic [15:0]      done_number,
  output logic [31:0]      start_latency
);

  import rip_regmap_pkg::OUTCOME_RUNNING;
  import rip_regmap_pkg::OUTCOME_DONE;
  import rip_regmap_pkg::OUTCOME_ABORTED;

  localparam logic [4:0] CAUSE_UNDERRUN    = 5'd13;
  localparam logic [4:0] CAUSE_TX_RESET    = 5'd14;
  localparam logic [4:0] CAUSE_SDRAM_RESET = 5'd15;
  localparam logic [4:0] CAUSE_CLOCK_LOSS  = 5'd16;

  typedef enum logic [1:0] {
    C_RUN     = 2'd0,
    C_FLUSH   = 2'd1,
    C_RELEASE = 2'd2,
    C_RESUME  = 2'd3
  } ctrl_state_t;

  ctrl_state_t  state;
  logic         tx_reset_q, sdram_reset_q;
  logic         cause_valid;
  logic [4:0]   cause;
  logic         resume_seen;
  logic         restart_pending;
  logic [31:0]  now;

  // open stripes, oldest first
  logic [15:0]  open_number [16];
  logic [31:0]  open_time [16];
  logic [3:0]   open_head, open_tail;
  logic [4:0]   kept;
  // The abort decision reads open_any (open_count != 0) and open_many (open_count > 1)
  // instead of comparing the count, so both flags follow every change of open_count.
  logic [16:0]  open_count;
  logic         open_any, open_many;
  logic         push, pop, keep, drop;

  // abort causes, reset causes by their rising edge
  always_ff @(posedge clk) begin
    tx_reset_q    <= tx_reset;
    sdram_reset_q <= sdram_reset;
  end

  // clock loss is a level, so a stripe opened while the flag is set is aborted at once
  always_comb begin
    cause_valid = 1'b1;
    if (clock_lost)
      cause = CAUSE_CLOCK_LOSS;
    else if (tx_reset && !tx_reset_q)
      cause = CAUSE_TX_RESET;
    else if (sdram_reset && !sdram_reset_q)
      cause = CAUSE_SDRAM_RESET;
    else if (stream_error)
      cause = {1'b0, stream_error_cause};
    else if (underrun)
      cause = CAUSE_UNDERRUN;
    else begin
      cause       = 5'd0;
      cause_valid = 1'b0;
    end
  end

  // stripe open when a core reset arrives
  // A system pll loss resets the core, so the stripe it aborts is kept here through the
  // reset and offered to the abort in the first cycle after it.
  logic        reset_last, reset_open;
  logic [15:0] reset_number;

  initial begin
    reset_last = 1'b1;
    reset_open = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_last <= rst;
    if (rst && !reset_last) begin
      reset_open   <= open_any;
      reset_number <= open_number[open_head];
    end else if (!rst) begin
      reset_open   <= 1'b0;
    end
  end

  // abort decision, one cycle after the cause
  // The framer writes nothing into the output fifo while the decision is pending, so
  // last_queued then says exactly whether the stripe on the link will end whole.
  logic        pending, pending_reset;
  logic [4:0]  pending_cause;
  logic        link_stop, spare, skip, keep_oldest, taken_any;
  logic [15:0] oldest_number, next_number;
  logic        abort_now, abort_again;

  // A stripe whose last packet is whole in the output fifo reaches the blanker whole unless
  // the link itself stops, so only an underrun, a transmit reset or a clock loss takes it.
  always_ff @(posedge clk) begin
    pending       <= !rst && cause_valid && (open_any || (reset_open && clock_lost));
    pending_reset <= !open_any;
    pending_cause <= cause;
    link_stop     <= cause == CAUSE_UNDERRUN || cause == CAUSE_TX_RESET || cause == CAUSE_CLOCK_LOSS;
  end

  assign abort_hold = pending;

  assign spare       = !link_stop && last_queued;
  assign skip        = open_any && (spare || pop);
  assign taken_any   = open_many || (open_any && !skip);
  assign keep_oldest = open_any && spare && !pop;

  assign oldest_number = open_number[open_head];
  assign next_number   = open_number[open_head + 4'd1];

  assign abort_now   = state == C_RUN && pending && (taken_any || pending_reset);
  assign abort_again = state != C_RUN && pending && link_stop && open_any && !pop;

  // only the sixteen oldest open stripes keep their numbers
  assign push = stripe_start && state == C_RUN && open_count != 17'h1_FFFF;
  assign pop  = stripe_end && open_any;
  assign keep = push && kept != 5'd16;
  assign drop = pop && kept != '0;

  always_ff @(posedge clk) begin
    if (rst)
      now <= '0;
    else
      now <= now + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      open_number[open_tail] <= stripe_number;
      open_time[open_tail]   <= now;
    end
  end

  // Each unit takes its own copy of flush_req, so the copies can be placed
  // beside their units. The copies change exactly when flush_req does, and
  // the keep attribute stops synthesis from merging them.
  logic flush_set, flush_clear;

  assign flush_set   = abort_now;
  assign flush_clear = state == C_FLUSH && &flushed;

  for (genvar copy = 0; copy < FLUSH_COPIES; copy++) begin : flush_copies
    (* keep *) always_ff @(posedge clk) begin
      if (rst)
        flush_copy[copy] <= 1'b0;
      else if (flush_set)
        flush_copy[copy] <= 1'b1;
      else if (flush_clear)
        flush_copy[copy] <= 1'b0;
    end
  end

  // stripe done, whatever the state
  always_ff @(posedge clk) begin
    done_event  <= !rst && pop;
    done_number <= oldest_number;
    abort_event <= !rst && (abort_now || abort_again);
  end

  // abort, flush and resume
  always_ff @(posedge clk) begin
    if (rst) begin
      state                 <= C_RUN;
      flush_req             <= 1'b0;
      discard_until_restart <= 1'b0;
      resume_seen           <= 1'b0;
      restart_pending       <= 1'b0;
      open_head             <= '0;
      open_tail             <= '0;
      open_count            <= '0;
      open_any              <= 1'b0;
      open_many             <= 1'b0;
      kept                  <= '0;
      last_stripe           <= '0;
      outcome               <= '0;
      abort_cause           <= '0;
      start_latency         <= '0;
    end else begin
      open_count <= open_count + 17'(push) - 17'(pop);
      kept       <= kept + 5'(keep) - 5'(drop);
      if (push && !pop) begin
        open_any  <= 1'b1;
        open_many <= open_any;
      end else if (pop && !push) begin
        open_any  <= open_many;
        open_many <= open_count > 17'd2;
      end
      if (keep)
        open_tail <= open_tail + 4'd1;
      if (drop)
        open_head <= open_head + 4'd1;

      // STRIPE_STATUS follows the link while no abort waits for its resume
      if (state == C_RUN) begin
        if (pop) begin
          last_stripe <= oldest_number;
          outcome     <= OUTCOME_DONE;
          abort_cause <= '0;
        end else if (stripe_begin && open_any) begin
          last_stripe <= oldest_number;
          outcome     <= OUTCOME_RUNNING;
          abort_cause <= '0;
        end
      end

      if (stripe_begin && open_any)
        start_latency <= now - open_time[open_head];

      if (resume)
        resume_seen <= 1'b1;

      // a restart counts only after the resume write, and may arrive before the flush ends
      if (restart_seen && (state == C_RUN || resume_seen || resume))
        restart_pending <= 1'b1;
      if (state == C_RUN && (restart_pending || restart_seen)) begin
        discard_until_restart <= 1'b0;
        restart_pending       <= 1'b0;
      end

      // The abort takes every open stripe after a spared one. The spared stripe stays open
      // until the link ends it, and the flush cannot end before that.
      if (abort_now || abort_again) begin
        if (!taken_any && !abort_again)
          last_stripe <= reset_number;
        else
          last_stripe <= skip ? next_number : oldest_number;
        outcome     <= OUTCOME_ABORTED;
        abort_cause <= pending_cause;
        if (keep_oldest && !abort_again) begin
          open_tail  <= open_head + 4'd1;
          open_count <= 17'd1;
          open_any   <= 1'b1;
          open_many  <= 1'b0;
          kept       <= 5'd1;
        end else begin
          open_head  <= '0;
          open_tail  <= '0;
          open_count <= '0;
          open_any   <= 1'b0;
          open_many  <= 1'b0;
          kept       <= '0;
        end
      end

      // a resume written before a later abort of the spared stripe is dropped, so the host
      // reads STRIPE_STATUS again before it resumes
      if (abort_again) begin
        resume_seen     <= 1'b0;
        restart_pending <= 1'b0;
      end

      case (state)
        C_RUN: begin
          if (abort_now) begin
            state                 <= C_FLUSH;
            flush_req             <= 1'b1;
            discard_until_restart <= 1'b1;
            resume_seen           <= 1'b0;
            restart_pending       <= 1'b0;
          end
        end
        C_FLUSH: begin
          if (&flushed) begin
            flush_req <= 1'b0;
            state     <= C_RELEASE;
          end
        end
        C_RELEASE: begin
          if (flushed == '0)
            state <= C_RESUME;
        end
        // the resume write also clears the clock loss flag, whose copy falls a few cycles later
        C_RESUME: begin
          if ((resume || resume_seen) && !clock_lost && !abort_again) begin
            resume_seen <= 1'b0;
            state       <= C_RUN;
          end
        end
      endcase
    end
  end

  assign wait_resume = state != C_RUN;
  assign stripe_open = open_any;

endmodule
