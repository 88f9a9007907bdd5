// The stream error gather of rip_top (rip_error_gather) against the chain of
// compares that rip_top used before it: the dispatcher's report first, then each
// walker's in turn, a walker's cause taken when it is strictly lower.
module error_gather_equiv
  import rip_pkg::*;
(
  input logic                      clk,
  input logic [WALKERS:0]          valid,
  input stream_err_t [WALKERS:0]   cause
);

  logic        found_chain;
  stream_err_t lowest_chain;

  always_comb begin
    found_chain  = valid[0];
    lowest_chain = valid[0] ? cause[0] : ERR_NONE;
    for (int index = 1; index <= WALKERS; index++)
      if (valid[index] && (!found_chain || cause[index] < lowest_chain)) begin
        found_chain  = 1'b1;
        lowest_chain = cause[index];
      end
  end

  logic        found_flat;
  stream_err_t lowest_flat;

  rip_error_gather #(.UNITS(WALKERS + 1)) gather (
    .valid, .cause, .found(found_flat), .lowest(lowest_flat)
  );

  always_comb begin
    assert (found_flat == found_chain);
    assert (lowest_flat == lowest_chain);
  end

endmodule
