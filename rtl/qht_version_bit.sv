// One bit of the IDCODE version field, changeable in metal
//
// The bit is a buffer on one of its own two tie nets. A metal-only revision
// moves the buffer's input to the other net. Synthesis and the layout keep all
// three cells (dont_touch), so the unused tie cell stays in place for that fix.
module qht_version_bit #(
    parameter logic VALUE = 1'b0
) (
    output logic bit_out
);

    logic tie_low;
    logic tie_high;

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));
    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));

    (* dont_touch = "true" *)
    BUFx2_ASAP7_75t_R u_buffer (
        .A (VALUE ? tie_high : tie_low),
        .Y (bit_out)
    );

endmodule
