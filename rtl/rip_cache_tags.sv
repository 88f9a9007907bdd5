module rip_cache_tags (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_set,
  output logic [71:0] read_data,

  input  logic [3:0]  write_field,
  input  logic [7:0]  write_set,
  input  logic [71:0] write_data
);

  // four 18-bit fields per set (three ways and the replacement state), each
  // written on its own so that a write never carries a stale neighbour
  (* no_rw_check *) logic [71:0] memory [256];

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++)
      if (write_field[f])
        memory[write_set][18*f +: 18] <= write_data[18*f +: 18];
    if (read_enable)
      read_data <= memory[read_set];
  end

endmodule
