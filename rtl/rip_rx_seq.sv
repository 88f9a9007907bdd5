module rip_rx_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        ready,
  input  logic [11:0] commit_pointer,
  output logic [11:0] read_pointer,
  output logic        buffer_read,
  output logic [10:0] buffer_address,
  input  logic [31:0] buffer_data,

  input  logic        seq_write,
  input  logic [31:0] seq_write_value,
  output logic [31:0] expected_seq,
  output logic        seq_wait,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [31:0] pkt_data,
  output logic        pkt_sop,
  output logic        pkt_eop,
  output logic        pkt_empty,
  output logic [3:0]  pkt_type,

  output logic        accepted,
  output logic        gap,
  output logic        duplicate,
  output logic [15:0] packet_seq
);

  typedef enum logic [1:0] {
    P_HEAD,
    P_SEQ,
    P_DATA,
    P_EMPTY
  } parse_state_t;

  // prefetch
  logic [31:0] queue [4];
  logic [1:0]  queue_write, queue_read;
  logic [2:0]  queue_fill, queue_fill_next;
  logic        in_flight;
  logic        head_valid;
  logic [31:0] head;
  logic        pop;

  assign head_valid     = queue_fill != '0;
  assign head           = queue[queue_read];
  assign buffer_address = read_pointer[10:0];

  // buffer read from registers
  // The queue sits with the dispatcher and the read pointer with the buffer, so buffer_read
  // takes only registers, and no register on either side takes buffer_read back to itself
  // through the other side. The words the buffer holds for the next cycle are the committed
  // pointer of this cycle less the read pointer of the next, which is one further on when a
  // read is in flight. has_one and has_two compare with the read pointer of this cycle and
  // in_flight picks between them. A read in flight means the committed pointer was ahead of
  // this read pointer, and it only moves forward, so has_two need not test for equality.
  // The flag can only hold a read back by one cycle, and a run of words still goes at one
  // word per cycle. room is (queue_fill + in_flight) < 3, taken from registers.
  // formal/rx_seq_equiv.sv proves the unit equal to its version that registered
  // word_ready and room from buffer_read.
  logic word_ready, room, has_one, has_two;

  assign word_ready      = in_flight ? has_two : has_one;
  assign room            = 3'(queue_fill + 3'(in_flight)) < 3'd3;
  assign buffer_read     = ready && !seq_wait && word_ready && room;
  assign queue_fill_next = queue_fill + 3'(in_flight) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      has_one <= 1'b0;
      has_two <= 1'b0;
    end else begin
      has_one <= commit_pointer != read_pointer;
      has_two <= commit_pointer != read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      in_flight    <= 1'b0;
      queue_write  <= '0;
      queue_read   <= '0;
      queue_fill   <= '0;
    end else begin
      in_flight <= buffer_read;
      if (buffer_read)
        read_pointer <= read_pointer + 1'b1;
      if (in_flight) begin
        queue[queue_write] <= buffer_data;
        queue_write        <= queue_write + 1'b1;
      end
      if (pop)
        queue_read <= queue_read + 1'b1;
      queue_fill <= queue_fill_next;
    end
  end

  // sequence check and delivery
  parse_state_t state;
  logic [8:0]   remaining;
  logic         deliver;
  logic         first;
  logic [31:0]  distance;

  assign distance  = head - expected_seq;
  assign pkt_valid = (state == P_DATA && deliver && head_valid) || state == P_EMPTY;
  assign pkt_data  = (state == P_EMPTY) ? '0 : head;
  assign pkt_sop   = (state == P_EMPTY) || first;
  assign pkt_eop   = (state == P_EMPTY) || remaining == 9'd1;
  assign pkt_empty = state == P_EMPTY;

  always_comb begin
    pop = 1'b0;
    case (state)
      P_HEAD:  pop = head_valid && !seq_wait;
      P_SEQ:   pop = head_valid;
      P_DATA:  pop = head_valid && (!deliver || pkt_ready);
      default: pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    accepted  <= 1'b0;
    gap       <= 1'b0;
    duplicate <= 1'b0;

    if (rst) begin
      state        <= P_HEAD;
      expected_seq <= '0;
      seq_wait     <= 1'b1;
      first        <= 1'b0;
      deliver      <= 1'b0;
      remaining    <= '0;
    end else begin
      if (seq_write) begin
        expected_seq <= seq_write_value;
        seq_wait     <= 1'b0;
      end

      case (state)
        P_HEAD:
          if (pop) begin
            pkt_type  <= head[15:12];
            remaining <= head[8:0];
            state     <= P_SEQ;
          end

        P_SEQ:
          if (pop) begin
            packet_seq <= head[15:0];
            first      <= 1'b1;
            deliver    <= distance == '0;
            if (distance == '0) begin
              accepted <= 1'b1;
              if (!seq_write)
                expected_seq <= head + 1'b1;
            end else if (!distance[31]) begin
              gap <= 1'b1;
            end else begin
              duplicate <= 1'b1;
            end
            if (remaining != '0)
              state <= P_DATA;
            else if (distance == '0)
              state <= P_EMPTY;
            else
              state <= P_HEAD;
          end

        P_DATA:
          if (pop) begin
            first     <= 1'b0;
            remaining <= remaining - 1'b1;
            if (remaining == 9'd1)
              state <= P_HEAD;
          end

        P_EMPTY:
          if (pkt_ready)
            state <= P_HEAD;

        default: state <= P_HEAD;
      endcase
    end
  end

endmodule
