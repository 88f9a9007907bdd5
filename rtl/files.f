rtl/rip_pkg.sv
