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

  localparam int DEPTH = 512;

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
  logic [71:0] write_data;
  logic        fetch;
  logic        overflow_pending;
  logic [15:0] overflow_count;
  logic [71:0] chosen;
  logic [2:0]  busy_losses;
  logic [2:0]  lost_now;

  assign full    = entries == 10'(DEPTH);
  assign fetch   = stored != '0 && (!head_valid || pop);

  always_comb begin
    chosen = '0;
    for (int i = 0; i < SOURCES; i++)
      if (serve[i])
        chosen = held[i];
  end

  // the overflow entry takes the first free slot, ahead of any waiting event
  always_comb begin
    write      = 1'b0;
    write_data = chosen;
    if (!full) begin
      if (overflow_pending) begin
        write      = 1'b1;
        write_data = {now, EV_LOG_OVERFLOW, overflow_count};
      end else if (any_pending) begin
        write = 1'b1;
      end
    end
  end

  always_comb begin
    busy_losses = '0;
    for (int i = 0; i < SOURCES; i++)
      if (event_valid[i] && pending[i] && !(serve[i] && (full || !overflow_pending)))
        busy_losses = busy_losses + 1'b1;
  end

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
      lost_now         <= '0;
      head_valid       <= 1'b0;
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

      if (fetch)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;

      // a source is freed when its entry is written or, while full, dropped
      for (int i = 0; i < SOURCES; i++) begin
        if (serve[i] && (full || !overflow_pending))
          pending[i] <= 1'b0;
        if (event_valid[i] && (!pending[i] || (serve[i] && (full || !overflow_pending)))) begin
          pending[i] <= 1'b1;
          held[i]    <= {now, event_code[i], event_argument[i]};
        end
      end

      if (write) begin
        written <= 1'b1;
        if (overflow_pending) begin
          overflow_pending <= 1'b0;
          overflow_count   <= '0;
        end
      end

      if (full && any_pending) begin
        overflow_pending <= 1'b1;
        dropped          <= 1'b1;
        if (overflow_count != '1)
          overflow_count <= overflow_count + 1'b1;
      end

      // counted a cycle late to keep the adder off the arbitration path
      lost_now <= 3'(full && any_pending) + busy_losses;
      if (lost_clear)
        lost_events <= '0;
      else if (lost_events < 32'hFFFF_FFF0)
        lost_events <= lost_events + 32'(lost_now);

      if (busy_losses != '0)
        dropped <= 1'b1;
    end
  end

endmodule
