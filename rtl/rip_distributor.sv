module rip_distributor
  import rip_pkg::*;
  import rip_render_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  flush_req,
  output logic                  idle,

  input  logic [WALKERS-1:0]    walker_valid,
  output logic [WALKERS-1:0]    walker_ready,
  input  stamp_cmd_t [WALKERS-1:0] walker_cmd,

  output logic [ENGINES-1:0]    engine_valid,
  input  logic [ENGINES-1:0]    engine_ready,
  output stamp_cmd_t [ENGINES-1:0] engine_cmd
);

  localparam int PTR_BITS   = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = PTR_BITS + 1;

  // Grants are issued while the least-full queue has four free entries, which covers the three
  // commands that can still be on their way when the grant is used.
  localparam int GRANT_LIMIT = QUEUE_DEPTH - 4;

  logic [COUNT_BITS-1:0] queue_count [ENGINES];
  logic [ENGINES-1:0]    queue_write;
  logic [CMD_BITS-1:0]   queue_data;
  logic [ENGINES-1:0]    pending_write;
  logic [CMD_BITS-1:0]   pending_data;
  logic [ENGINES-1:0]    delivered;
  logic                  room, mark_room;

  // least full queue, lowest index on a tie, all pairs compared at once

  logic [ENGINES-1:0] least;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      least[e] = 1'b1;
      for (int f = 0; f < ENGINES; f++)
        if (f < e && queue_count[f] <= queue_count[e])
          least[e] = 1'b0;
        else if (f > e && queue_count[f] < queue_count[e])
          least[e] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    room      <= 1'b0;
    mark_room <= 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_count[e] <= COUNT_BITS'(GRANT_LIMIT))
        room <= 1'b1;
      if (queue_count[e] >= COUNT_BITS'(QUEUE_DEPTH - 1))
        mark_room <= 1'b0;
    end
  end

  // walker grants
  // walker_ready is registered and goes to one walker at a time. A walker that holds its command
  // in the granted cycle transfers it, and one that is just handing over a MARK gets no further
  // grant until the barrier opens.

  logic [WALKERS-1:0] held;
  logic [WALKERS-1:0] is_mark;
  logic [WALKERS-1:0] transfer;
  logic [WALKERS-1:0] eligible;
  logic [1:0]         rotate, grant, granted;
  logic [WALKERS-1:0] wins;
  logic               grant_any;
  logic               release_mark;

  always_comb
    for (int w = 0; w < WALKERS; w++)
      is_mark[w] = walker_cmd[w].mark;

  assign transfer = walker_valid & walker_ready;
  assign eligible = walker_valid & ~held & ~(walker_ready & is_mark);

  // round robin from rotate, each walker checked against the ones ahead of it
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      wins[w] = eligible[w];
      for (int j = 0; j < WALKERS; j++)
        if (j != w && 2'(j - int'(rotate)) < 2'(w - int'(rotate)) && eligible[j])
          wins[w] = 1'b0;
    end
    grant_any = eligible != '0;
    grant     = 2'd0;
    for (int w = 0; w < WALKERS; w++)
      if (wins[w])
        grant = 2'(w);
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      walker_ready <= '0;
      rotate       <= '0;
    end else begin
      walker_ready <= room ? wins : '0;
      if (grant_any && room)
        rotate <= grant + 1'b1;
    end
  end

  // accepted command

  logic                accept_valid;
  stamp_cmd_t          accepted;
  logic [CMD_BITS-1:0] mark_cmd;

  always_comb begin
    granted = 2'd0;
    for (int w = 0; w < WALKERS; w++)
      if (walker_ready[w])
        granted = 2'(w);
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      accept_valid <= 1'b0;
    else
      accept_valid <= transfer != '0;
    accepted <= walker_cmd[granted];
  end

  // mark barrier

  assign release_mark = &held && mark_room;

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      held <= '0;
    else if (release_mark)
      held <= '0;
    else
      held <= held | (transfer & is_mark);
    if (accept_valid && accepted.mark)
      mark_cmd <= pack_cmd(accepted);
  end

  // queue choice

  always_comb begin
    queue_write = '0;
    queue_data  = pack_cmd(accepted);
    if (release_mark) begin
      queue_write = '1;
      queue_data  = mark_cmd;
    end else if (accept_valid && !accepted.mark) begin
      queue_write = least;
    end
  end

  // the queue entry is counted here and written a cycle later, so the choice does not reach the
  // queue rams
  always_ff @(posedge clk) begin
    if (rst || flush_req)
      pending_write <= '0;
    else
      pending_write <= queue_write;
    pending_data <= queue_data;
  end

  // Occupancy counts every entry from the choice until the engine takes it. The handshake is
  // registered before it reaches the count, which only errs toward a fuller queue.
  always_ff @(posedge clk) begin
    if (rst || flush_req)
      delivered <= '0;
    else
      delivered <= engine_valid & engine_ready;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    logic [CMD_BITS-1:0] queue_mem [QUEUE_DEPTH];
    logic [PTR_BITS-1:0] wr_ptr, rd_ptr;
    logic [CMD_BITS-1:0] out_cmd;
    logic                load;

    always_ff @(posedge clk)
      if (pending_write[e])
        queue_mem[wr_ptr] <= pending_data;

    // output register, refilled from the queue when it is empty or being taken
    assign load = (!engine_valid[e] || engine_ready[e]) && wr_ptr != rd_ptr;

    always_ff @(posedge clk) begin
      if (rst || flush_req) begin
        wr_ptr          <= '0;
        rd_ptr          <= '0;
        queue_count[e]  <= '0;
        engine_valid[e] <= 1'b0;
      end else begin
        if (pending_write[e])
          wr_ptr <= wr_ptr + 1'b1;
        if (load)
          rd_ptr <= rd_ptr + 1'b1;
        queue_count[e]  <= queue_count[e] + COUNT_BITS'(queue_write[e]) - COUNT_BITS'(delivered[e]);
        engine_valid[e] <= load || (engine_valid[e] && !engine_ready[e]);
      end
      if (load)
        out_cmd <= queue_mem[rd_ptr];
    end

    assign engine_cmd[e] = unpack_cmd(out_cmd);
  end

  always_comb begin
    idle = held == '0 && !accept_valid;
    for (int e = 0; e < ENGINES; e++)
      if (queue_count[e] != 0)
        idle = 1'b0;
  end

endmodule
