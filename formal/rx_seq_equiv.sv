// rip_rx_seq against its version before the buffer read was taken from has_one, has_two
// and queue_fill (rip_rx_seq_before, written by make formal from the tree named there).
// The packet buffer's committed pointer moves forward only and never leads the read
// pointer by more than the buffer's 2,048 words; any other input is free.
module rx_seq_equiv (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        ready,
  input  logic [11:0] commit_pointer,
  input  logic [31:0] buffer_data,
  input  logic        seq_write,
  input  logic [31:0] seq_write_value,
  input  logic        pkt_ready
);

  // reset in the first cycle, free after it
  logic initialized = 1'b0;
  logic rst;

  always_ff @(posedge clk)
    initialized <= 1'b1;
  assign rst = !initialized || reset_request;

  typedef struct packed {
    logic [11:0] read_pointer;
    logic        buffer_read;
    logic [10:0] buffer_address;
    logic [31:0] expected_seq;
    logic        seq_wait;
    logic        pkt_valid;
    logic [31:0] pkt_data;
    logic        pkt_sop;
    logic        pkt_eop;
    logic        pkt_empty;
    logic [3:0]  pkt_type;
    logic        accepted;
    logic        gap;
    logic        duplicate;
    logic [15:0] packet_seq;
  } outputs_t;

  outputs_t old_out, new_out;

  rip_rx_seq_before old_seq (
    .clk, .rst, .ready, .commit_pointer, .buffer_data, .seq_write, .seq_write_value, .pkt_ready,
    .read_pointer(old_out.read_pointer), .buffer_read(old_out.buffer_read),
    .buffer_address(old_out.buffer_address), .expected_seq(old_out.expected_seq),
    .seq_wait(old_out.seq_wait), .pkt_valid(old_out.pkt_valid), .pkt_data(old_out.pkt_data),
    .pkt_sop(old_out.pkt_sop), .pkt_eop(old_out.pkt_eop), .pkt_empty(old_out.pkt_empty),
    .pkt_type(old_out.pkt_type), .accepted(old_out.accepted), .gap(old_out.gap),
    .duplicate(old_out.duplicate), .packet_seq(old_out.packet_seq)
  );

  rip_rx_seq new_seq (
    .clk, .rst, .ready, .commit_pointer, .buffer_data, .seq_write, .seq_write_value, .pkt_ready,
    .read_pointer(new_out.read_pointer), .buffer_read(new_out.buffer_read),
    .buffer_address(new_out.buffer_address), .expected_seq(new_out.expected_seq),
    .seq_wait(new_out.seq_wait), .pkt_valid(new_out.pkt_valid), .pkt_data(new_out.pkt_data),
    .pkt_sop(new_out.pkt_sop), .pkt_eop(new_out.pkt_eop), .pkt_empty(new_out.pkt_empty),
    .pkt_type(new_out.pkt_type), .accepted(new_out.accepted), .gap(new_out.gap),
    .duplicate(new_out.duplicate), .packet_seq(new_out.packet_seq)
  );

  // the packet buffer's pointers: forward only, at most 2,048 words apart
  logic [11:0] commit_last = '0;

  always_ff @(posedge clk)
    commit_last <= commit_pointer;

  // ahead counts the words from the read pointer to the committed pointer without a wrap
  logic [12:0] ahead;

  assign ahead = 13'(12'(commit_last - old_seq.read_pointer)) + 13'(12'(commit_pointer - commit_last));

  always_comb begin
    assume (ahead <= 13'd2048);
    if (!initialized)
      assume (commit_pointer == '0);
  end

  // state of the two versions in step; the new flags agree with the old ones
  logic in_step;

  always_comb begin
    in_step = new_seq.read_pointer == old_seq.read_pointer &&
              new_seq.in_flight == old_seq.in_flight &&
              new_seq.queue_write == old_seq.queue_write &&
              new_seq.queue_read == old_seq.queue_read &&
              new_seq.queue_fill == old_seq.queue_fill &&
              new_seq.room == old_seq.room &&
              new_seq.word_ready == old_seq.word_ready &&
              new_seq.state == old_seq.state &&
              new_seq.remaining == old_seq.remaining &&
              new_seq.deliver == old_seq.deliver &&
              new_seq.first == old_seq.first &&
              new_seq.expected_seq == old_seq.expected_seq &&
              new_seq.seq_wait == old_seq.seq_wait &&
              new_seq.pkt_type == old_seq.pkt_type &&
              new_seq.packet_seq == old_seq.packet_seq &&
              new_seq.accepted == old_seq.accepted &&
              new_seq.gap == old_seq.gap &&
              new_seq.duplicate == old_seq.duplicate;
    for (int i = 0; i < 4; i++)
      in_step &= new_seq.queue[i] == old_seq.queue[i];
  end

  // Registers without a reset power up alike in both versions. From the second cycle on
  // every output is compared, and in_step is the invariant that lets induction close.
  always_comb
    if (!initialized) begin
      assume (in_step);
    end else begin
      assert (new_out == old_out);
      assert (in_step);
    end

endmodule
