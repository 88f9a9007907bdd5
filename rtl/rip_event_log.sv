module rip_event_log #(
  parameter int SOURCES = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [SOURCES-1:0]       event_valid,
  input  logic [SOURCES-1:0][7:0]  event_code,
  input  logic [SOURCES-1:0][15:0] event_argument,

  output logic [47:0]              now,

  output logic                     head_valid,
  output logic [71:0]              head,
  input  logic                     pop,
  output logic [9:0]               entries,

  input  logic                     lost_clear,
  output logic [31:0]              lost_events,
  output logic                     written,
  output logic                     dropped
);

  import rip_regmap_pkg::*;

  localparam int DEPTH      = 512;
  localparam int COUNT_BITS = $clog2(SOURCES + 1);

  always_ff @(posedge clk)
    if (rst)
      now <= '0;
    else
      now <= now + 1'b1;

  // one holding register per source, stamped on arrival
  logic [SOURCES-1:0]       pending;
  logic [SOURCES-1:0][71:0] held;
  logic [SOURCES-1:0]       serve;
  logic                     any_pending;

  always_comb begin
    serve = '0;
    for (int i = SOURCES - 1; i >= 0; i--)
      if (pending[i])
        serve = SOURCES'(1) << i;
  end

  assign any_pending = |pending;

  // storage
  logic [71:0] memory [DEPTH];
  logic [8:0]  write_pointer, read_pointer;
  logic [9:0]  stored;
  logic        full;
  logic        write;
  logic        write_overflow;
  logic [71:0] write_data;
  logic        fetch;
  logic        overflow_pending;
  logic [15:0] overflow_count;
  logic [16:0] overflow_sum;
  logic [71:0] chosen;
  logic [SOURCES-1:0] freed, busy, busy_seen;
  logic [COUNT_BITS-1:0] drops_now;
  logic [COUNT_BITS-1:0] drop_losses, busy_losses;
  logic [32:0] lost_sum;

  assign fetch = stored != '0 && (!head_valid || pop);

  always_comb begin
    chosen = '0;
    for (int i = 0; i < SOURCES; i++)
      if (serve[i])
        chosen = held[i];
  end

  // the overflow entry takes the first free slot, ahead of any held event
  always_comb begin
    write_overflow = !full && overflow_pending;
    write          = !full && (overflow_pending || any_pending);
    write_data     = write_overflow ? {now, EV_LOG_OVERFLOW, overflow_count} : chosen;
  end

  // A full log drops every held event at once, so each source is free again
  // for its next event and the losses are counted in the cycle they happen.
  always_comb begin
    freed     = full ? pending : (write && !write_overflow ? serve : '0);
    busy      = event_valid & pending & ~freed;
    drops_now = '0;
    for (int i = 0; i < SOURCES; i++)
      if (full && pending[i])
        drops_now = drops_now + COUNT_BITS'(1);
  end

  // events lost to a busy source, counted two cycles late
  always_ff @(posedge clk) begin
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int i = 0; i < SOURCES; i++)
      if (busy_seen[i])
        count = count + COUNT_BITS'(1);
    busy_seen   <= rst ? '0 : busy;
    busy_losses <= rst ? '0 : count;
  end

  assign overflow_sum = 17'(overflow_count) + 17'(drops_now);
  assign lost_sum     = 33'(lost_events) + 33'(drop_losses) + 33'(busy_losses);

  always_ff @(posedge clk)
    if (write)
      memory[write_pointer] <= write_data;

  always_ff @(posedge clk)
    if (fetch)
      head <= memory[read_pointer];

  always_ff @(posedge clk) begin
    written <= 1'b0;
    dropped <= 1'b0;

    if (rst) begin
      pending          <= '0;
      write_pointer    <= '0;
      read_pointer     <= '0;
      stored           <= '0;
      entries          <= '0;
      drop_losses      <= '0;
      head_valid       <= 1'b0;
      full             <= 1'b0;
      overflow_pending <= 1'b0;
      overflow_count   <= '0;
      lost_events      <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      stored  <= stored + 10'(write) - 10'(fetch);
      entries <= entries + 10'(write) - 10'(pop && head_valid);
      full    <= full ? !(pop && head_valid) : entries == 10'(DEPTH - 1) && write && !(pop && head_valid);

      if (fetch)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;

      for (int i = 0; i < SOURCES; i++) begin
        if (freed[i])
          pending[i] <= 1'b0;
        if (event_valid[i] && (!pending[i] || freed[i])) begin
          pending[i] <= 1'b1;
          held[i]    <= {now, event_code[i], event_argument[i]};
        end
      end

      written <= write;

      // overflow entry argument, events dropped while full, saturated
      if (write_overflow) begin
        overflow_pending <= 1'b0;
        overflow_count   <= '0;
      end
      if (full && any_pending) begin
        overflow_pending <= 1'b1;
        dropped          <= 1'b1;
        if (overflow_count != '1)
          overflow_count <= overflow_sum[16] ? '1 : overflow_sum[15:0];
      end

      // counted a cycle late to keep the adder off the arbitration path
      drop_losses <= drops_now;
      if (lost_clear)
        lost_events <= '0;
      else if (lost_sum >= 33'h0_FFFF_FFF0)
        lost_events <= 32'hFFFF_FFF0;
      else
        lost_events <= lost_sum[31:0];

      if (busy != '0)
        dropped <= 1'b1;
    end
  end

endmodule
