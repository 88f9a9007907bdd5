module rip_async_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_busy,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_busy
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // reset handshake
  // A reset on either side raises that side's request, which holds the other
  // side in reset until it has acknowledged. Each side leaves reset only after
  // its own four-phase exchange has closed and the peer no longer requests, so
  // neither side can run against a pointer the other has not yet cleared.
  logic       wr_request, wr_ack, wr_hold;
  logic       rd_request, rd_ack, rd_hold;
  logic       wr_peer_request_meta, wr_peer_request, wr_peer_ack_meta, wr_peer_ack;
  logic       rd_peer_request_meta, rd_peer_request, rd_peer_ack_meta, rd_peer_ack;

  always_ff @(posedge wr_clk) begin
    wr_peer_request_meta <= rd_request;
    wr_peer_request      <= wr_peer_request_meta;
    wr_peer_ack_meta     <= rd_ack;
    wr_peer_ack          <= wr_peer_ack_meta;

    if (wr_rst)
      wr_request <= 1'b1;
    else if (wr_peer_ack)
      wr_request <= 1'b0;
    wr_ack  <= wr_peer_request;
    wr_hold <= wr_rst | wr_request | wr_peer_ack | wr_peer_request;
  end

  always_ff @(posedge rd_clk) begin
    rd_peer_request_meta <= wr_request;
    rd_peer_request      <= rd_peer_request_meta;
    rd_peer_ack_meta     <= wr_ack;
    rd_peer_ack          <= rd_peer_ack_meta;

    if (rd_rst)
      rd_request <= 1'b1;
    else if (rd_peer_ack)
      rd_request <= 1'b0;
    rd_ack  <= rd_peer_request;
    rd_hold <= rd_rst | rd_request | rd_peer_ack | rd_peer_request;
  end

  // Busy is the registered hold alone, so it rises one edge after the side's reset, while
  // the logic on that side is held by the same reset. Reset copies are placed beside the
  // clock unit, and a busy flag formed from one directly crossed the die into the enables.
  initial begin
    wr_hold = 1'b1;
    rd_hold = 1'b1;
  end

  assign wr_busy = wr_hold;
  assign rd_busy = rd_hold;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [DEPTH_LOG2:0] wr_pointer, wr_pointer_gray, wr_far_gray_meta, wr_far_gray, rd_seen;
  logic [DEPTH_LOG2:0] rd_pointer, rd_pointer_gray, rd_far_gray_meta, rd_far_gray, wr_seen;
  logic                wr_full, push, fetch, rd_loaded;

  // write side
  // The far pointer is decoded into a register and the full flag is
  // registered too. Both lag by a cycle, which only delays freed space.
  always_ff @(posedge wr_clk) begin
    wr_far_gray_meta <= rd_pointer_gray;
    wr_far_gray <= wr_far_gray_meta;
    rd_seen        <= from_gray(wr_far_gray);
  end

  assign wr_ready = !wr_busy && !wr_full;
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_busy) begin
      wr_pointer      <= '0;
      wr_pointer_gray <= '0;
      wr_full         <= 1'b0;
      wr_level        <= '0;
    end else begin
      wr_full  <= push ? wr_pointer + 1'b1 - rd_seen == (DEPTH_LOG2+1)'(DEPTH)
                       : wr_pointer - rd_seen == (DEPTH_LOG2+1)'(DEPTH);
      wr_level <= wr_pointer - rd_seen;
      if (push) begin
        wr_pointer      <= wr_pointer + 1'b1;
        wr_pointer_gray <= to_gray(wr_pointer + 1'b1);
      end
    end
  end

  always_ff @(posedge wr_clk)
    if (push)
      memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

  // read side
  always_ff @(posedge rd_clk) begin
    rd_far_gray_meta <= wr_pointer_gray;
    rd_far_gray <= rd_far_gray_meta;
    wr_seen        <= from_gray(rd_far_gray);
  end

  assign rd_valid = rd_loaded && !rd_busy;
  assign fetch    = !rd_busy && rd_pointer != wr_seen && (!rd_loaded || rd_ready);

  always_ff @(posedge rd_clk) begin
    if (rd_busy) begin
      rd_pointer      <= '0;
      rd_pointer_gray <= '0;
      rd_loaded       <= 1'b0;
    end else if (fetch) begin
      rd_pointer      <= rd_pointer + 1'b1;
      rd_pointer_gray <= to_gray(rd_pointer + 1'b1);
      rd_loaded       <= 1'b1;
    end else if (rd_ready) begin
      rd_loaded       <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk)
    if (fetch)
      rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];

endmodule
