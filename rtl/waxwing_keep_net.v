// Hierarchy boundary that keeps one decision net whole, with every consumer on it
(* keep_hierarchy *)
module waxwing_keep_net (
  input  in,
  output out
);

  assign out = in;

endmodule
