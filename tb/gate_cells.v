// yosys internal cells left in the netlist until nextpnr maps them into the I/O cells
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
