// Stream error gather: the lowest cause of the reporting units wins, and no
// report gives ERR_NONE. The units are spread over the die, so the function is
// laid out flat rather than as a chain of compares: at_most[k] says that some
// unit reports a cause of k or lower, which makes at_most a thermometer code,
// and the lowest cause is the number of zeros below its first one.
// formal/error_gather_equiv.sv proves it equal to the chain of compares.
module rip_error_gather
  import rip_pkg::*;
#(
  parameter int UNITS = 5
) (
  input  logic [UNITS-1:0]        valid,
  input  stream_err_t [UNITS-1:0] cause,
  output logic                    found,
  output stream_err_t             lowest
);

  logic [15:0] at_most;
  logic [3:0]  zeros;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      at_most[k] = 1'b0;
      for (int unit = 0; unit < UNITS; unit++)
        at_most[k] |= valid[unit] && 4'(cause[unit]) <= 4'(k);
    end

    // at_most[15] is set exactly when some unit reports; with none, zeros is 0
    zeros[3] = !at_most[7] && at_most[15];
    zeros[2] = (!at_most[3] && at_most[7]) || (!at_most[11] && at_most[15]);
    zeros[1] = 1'b0;
    for (int j = 0; j < 4; j++)
      zeros[1] |= !at_most[4 * j + 1] && at_most[4 * j + 3];
    zeros[0] = 1'b0;
    for (int j = 0; j < 8; j++)
      zeros[0] |= !at_most[2 * j] && at_most[2 * j + 1];
  end

  assign found  = at_most[15];
  assign lowest = stream_err_t'(zeros);

endmodule
