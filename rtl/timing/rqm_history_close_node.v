// One node of the history distance tree.
(* keep_hierarchy *)
module rqm_history_close_node (
    input  zero_a,
    input  close_a,
    input  zero_b,
    input  close_b,
    output zero,
    output close
);

    assign zero  = zero_a & zero_b;
    assign close = (zero_a & close_b) | (close_a & zero_b);

endmodule
