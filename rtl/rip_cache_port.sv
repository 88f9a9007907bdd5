module rip_cache_port #(
  parameter int MISS_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 drop,

  input  logic                 push,
  input  logic [7:0]           push_set,
  input  logic [1:0]           push_way,
  input  logic                 push_waiting,
  input  logic [MISS_BITS-1:0] push_miss,

  input  logic                 fill_done,
  input  logic [MISS_BITS-1:0] fill_miss,

  input  logic                 port_free,
  output logic                 read_enable,
  output logic [1:0]           read_way,
  output logic [9:0]           read_address,
  output logic                 data_valid,

  output logic [3:0]           entry_valid,
  output logic [3:0][7:0]      entry_set,
  output logic [3:0][1:0]      entry_way,
  output logic                 empty
);

  logic [3:0]                  waiting;
  logic [3:0][MISS_BITS-1:0]   miss;
  logic [1:0]                  head, tail;
  logic [1:0]                  beat;
  logic [1:0]                  data_delay;

  assign empty        = entry_valid == '0 && data_delay == '0;
  assign data_valid   = data_delay[1] && !drop;
  assign read_enable  = entry_valid[head] && !waiting[head] && port_free && !drop;
  assign read_way     = entry_way[head];
  assign read_address = {entry_set[head], beat};

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      beat        <= '0;
      data_delay  <= '0;
    end else begin
      // data arrives two cycles after the read, through the EBR and way select
      data_delay <= {data_delay[0], read_enable};

      if (read_enable) begin
        beat <= beat + 1'b1;
        if (beat == 2'd3) begin
          entry_valid[head] <= 1'b0;
          head <= head + 1'b1;
        end
      end

      if (fill_done)
        for (int i = 0; i < 4; i++)
          if (miss[i] == fill_miss)
            waiting[i] <= 1'b0;

      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_set[tail]   <= push_set;
        entry_way[tail]   <= push_way;
        waiting[tail]     <= push_waiting;
        miss[tail]        <= push_miss;
        tail <= tail + 1'b1;
      end
    end
  end

endmodule
