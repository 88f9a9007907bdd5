module rip_skid #(
  parameter int WIDTH = 19
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries, so both ready signals come from flip-flops
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic             write_at, read_at;
  logic             push, pop;

  assign in_ready  = count != 2'd2;
  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_at];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count    <= '0;
      write_at <= 1'b0;
      read_at  <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push)
        write_at <= !write_at;
      if (pop)
        read_at <= !read_at;
    end
    if (push)
      entry[write_at] <= in_data;
  end

endmodule
