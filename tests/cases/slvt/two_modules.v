// Hierarchical netlist case
module leaf_case (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R only (.A(a), .Y(y));
endmodule

module top_case (a, y);
  input a;
  output y;

  leaf_case inner (.a(a), .y(y));
endmodule
