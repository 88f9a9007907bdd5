package tb_pkg;

  int check_failures = 0;

endpackage
