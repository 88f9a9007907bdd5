`timescale 1ns / 1ps

module rx_seq_tb;

  localparam int PAYLOAD = 64;
  localparam int PACKET  = PAYLOAD + 2;

  logic clk = 1'b0, rst = 1'b1;

  always #5.0 clk = ~clk;

  logic        ready = 1'b0;
  logic [11:0] commit_pointer = '0;
  logic [11:0] read_pointer;
  logic        buffer_read;
  logic [10:0] buffer_address;
  logic [31:0] buffer_data;
  logic        seq_write = 1'b0;
  logic [31:0] seq_write_value = '0;
  logic [31:0] expected_seq;
  logic        seq_wait;
  logic        pkt_valid, pkt_ready = 1'b1;
  logic [31:0] pkt_data;
  logic        pkt_sop, pkt_eop, pkt_empty;
  logic [3:0]  pkt_type;
  logic        accepted, gap, duplicate;
  logic [15:0] packet_seq;

  rip_rx_seq dut (.*);

  // packet buffer, one cycle of read latency
  logic [31:0] memory [2048];

  always_ff @(posedge clk)
    if (buffer_read)
      buffer_data <= memory[buffer_address];

  // word n of the stream: packets of PAYLOAD words in sequence order
  function automatic logic [31:0] stream_word(int n);
    int packet = n / PACKET;
    int offset = n % PACKET;
    if (offset == 0)
      return {16'h0000, 4'h1, 3'b000, 9'(PAYLOAD)};
    if (offset == 1)
      return 32'(packet);
    return {8'hA5, 8'(packet), 16'(offset - 2)};
  endfunction

  function automatic logic [31:0] payload_word(int n);
    return {8'hA5, 8'(n / PAYLOAD), 16'(n % PAYLOAD)};
  endfunction

  // bench state
  int    committed = 0, delivered = 0;
  int    cycle = 0, reads = 0, first_read = -1, last_read = -1;
  int    passed = 0, failed = 0, problems = 0;
  string current;

  task automatic problem(string text);
    problems++;
    if (problems <= 5)
      $display("  %s: %s", current, text);
  endtask

  task automatic commit(int words);
    for (int i = 0; i < words; i++) begin
      memory[11'(committed)] = stream_word(committed);
      committed++;
    end
    commit_pointer <= 12'(committed);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst && buffer_read) begin
      reads++;
      if (first_read < 0)
        first_read = cycle;
      last_read = cycle;
      if (read_pointer == commit_pointer)
        problem($sformatf("read at word %0d with nothing committed", read_pointer));
    end
    if (!rst && pkt_valid && pkt_ready && !pkt_empty) begin
      if (pkt_data != payload_word(delivered))
        problem($sformatf("payload word %0d is %h, expected %h", delivered, pkt_data,
                          payload_word(delivered)));
      delivered++;
    end
  end

  task automatic start(string name);
    current  = name;
    problems = 0;
    rst            <= 1'b1;
    ready          <= 1'b0;
    pkt_ready      <= 1'b1;
    commit_pointer <= '0;
    committed = 0;
    delivered = 0;
    repeat (3) @(posedge clk);
    reads      = 0;
    first_read = -1;
    last_read  = -1;
    rst <= 1'b0;
    @(posedge clk);
    seq_write       <= 1'b1;
    seq_write_value <= '0;
    ready           <= 1'b1;
    @(posedge clk);
    seq_write <= 1'b0;
    @(posedge clk);
  endtask

  task automatic finish(int packets);
    repeat (20) @(posedge clk);
    if (delivered != packets * PAYLOAD)
      problem($sformatf("%0d payload words delivered, expected %0d", delivered, packets * PAYLOAD));
    if (problems == 0) begin
      $display("PASS rx_seq.%s", current);
      passed++;
    end else begin
      $display("FAIL rx_seq.%s: %0d problems", current, problems);
      failed++;
    end
  endtask

  initial begin
    // four packets committed at once are read one word per cycle
    start("burst_full_rate");
    commit(4 * PACKET);
    repeat (400) @(posedge clk);
    if (reads != 4 * PACKET || last_read - first_read + 1 != 4 * PACKET)
      problem($sformatf("%0d words read over %0d cycles", reads, last_read - first_read + 1));
    finish(4);

    // a committed pointer that moves one word per cycle is followed at the same rate
    // one bubble is allowed at the start, because the read waits for the registered flag
    start("trailing_full_rate");
    for (int i = 0; i < 8 * PACKET; i++) begin
      commit(1);
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (reads != 8 * PACKET || last_read - first_read + 1 > 8 * PACKET + 1)
      problem($sformatf("%0d words read over %0d cycles", reads, last_read - first_read + 1));
    finish(8);

    // random commits and back-pressure, every payload word once and in order
    start("random_commit_and_stall");
    for (int i = 0; i < 6000 && committed < 40 * PACKET; i++) begin
      if (committed - int'(read_pointer) < 1800 && $urandom_range(3) == 0)
        commit($urandom_range(1, 3));
      pkt_ready <= $urandom_range(9) < 7;
      @(posedge clk);
    end
    commit((PACKET - committed % PACKET) % PACKET);
    pkt_ready <= 1'b1;
    repeat (600) @(posedge clk);
    finish(committed / PACKET);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
