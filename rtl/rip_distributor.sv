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

  // engine queues

  logic [PTR_BITS-1:0]   queue_wr_ptr [ENGINES];
  logic [PTR_BITS-1:0]   queue_rd_ptr [ENGINES];
  logic [COUNT_BITS-1:0] queue_count [ENGINES];
  logic [ENGINES-1:0]    queue_room;
  logic [ENGINES-1:0]    queue_write;
  logic [CMD_BITS-1:0]   queue_data;
  logic [ENGINES-1:0]    queue_read;
  logic [ENGINES-1:0]    pending_write;
  logic [CMD_BITS-1:0]   pending_data;

  always_comb
    for (int e = 0; e < ENGINES; e++)
      queue_room[e] = queue_count[e] != COUNT_BITS'(QUEUE_DEPTH);

  // least full queue, lowest index on a tie, all pairs compared at once

  logic [ENGINES-1:0] least;
  logic [1:0]         target;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      least[e] = 1'b1;
      for (int f = 0; f < ENGINES; f++)
        if (f < e && queue_count[f] <= queue_count[e])
          least[e] = 1'b0;
        else if (f > e && queue_count[f] < queue_count[e])
          least[e] = 1'b0;
    end
    target = 2'd0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (least[e])
        target = 2'(e);
  end

  // mark barrier

  logic [WALKERS-1:0] held;
  logic [32:0]        mark_fields;
  logic               release_mark;

  assign release_mark = &held && &queue_room;

  // one walker per cycle, round robin among those not held at the barrier

  logic [WALKERS-1:0] eligible;
  logic [1:0]         rotate;
  logic [1:0]         grant;
  logic               grant_any;
  logic               take;
  stamp_cmd_t         granted;

  assign eligible = walker_valid & ~held;

  always_comb begin
    grant     = rotate;
    grant_any = 1'b0;
    for (int i = WALKERS - 1; i >= 0; i--)
      if (eligible[2'(rotate + 2'(i))]) begin
        grant     = 2'(rotate + 2'(i));
        grant_any = 1'b1;
      end
  end

  assign granted = walker_cmd[grant];
  assign take    = !rst && !flush_req && grant_any && (granted.mark || |(least & queue_room));

  always_comb begin
    walker_ready = '0;
    if (take)
      walker_ready[grant] = 1'b1;
  end

  always_comb begin
    queue_write = '0;
    queue_data  = pack_cmd(granted);
    if (release_mark) begin
      queue_write = '1;
      queue_data  = {1'b1, 32'd0, mark_fields};
    end else if (take && !granted.mark) begin
      queue_write = least;
      for (int e = 0; e < ENGINES; e++)
        if (e != int'(target))
          queue_write[e] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_req) begin
      held   <= '0;
      rotate <= '0;
    end else begin
      if (take) begin
        rotate <= grant + 1'b1;
        if (granted.mark) begin
          held[grant] <= 1'b1;
          mark_fields <= {granted.stripe, granted.tile, granted.last};
        end
      end
      if (release_mark)
        held <= '0;
    end
  end

  // the queue entry is reserved here and written a cycle later, so the grant does not reach the queue rams

  always_ff @(posedge clk) begin
    if (rst || flush_req)
      pending_write <= '0;
    else
      pending_write <= queue_write;
    pending_data <= queue_data;
  end

  // queue storage

  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    logic [CMD_BITS-1:0] queue_mem [QUEUE_DEPTH];

    always_ff @(posedge clk)
      if (pending_write[e])
        queue_mem[queue_wr_ptr[e]] <= pending_data;

    assign queue_read[e]   = engine_valid[e] && engine_ready[e];
    assign engine_valid[e] = queue_count[e] > COUNT_BITS'(pending_write[e]) && !flush_req;
    assign engine_cmd[e]   = unpack_cmd(queue_mem[queue_rd_ptr[e]]);

    always_ff @(posedge clk) begin
      if (rst || flush_req) begin
        queue_wr_ptr[e] <= '0;
        queue_rd_ptr[e] <= '0;
        queue_count[e]  <= '0;
      end else begin
        if (pending_write[e])
          queue_wr_ptr[e] <= queue_wr_ptr[e] + 1'b1;
        if (queue_read[e])
          queue_rd_ptr[e] <= queue_rd_ptr[e] + 1'b1;
        queue_count[e] <= queue_count[e] + COUNT_BITS'(queue_write[e]) - COUNT_BITS'(queue_read[e]);
      end
    end
  end

  always_comb begin
    idle = held == '0;
    for (int e = 0; e < ENGINES; e++)
      if (queue_count[e] != 0)
        idle = 1'b0;
  end

endmodule
