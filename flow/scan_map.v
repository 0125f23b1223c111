// scan twin of the reset flop; each flop shifts its own value until the
// chains are stitched, and SCE is joined to scan_en after flattening
module sg13g2_dfrbpq_1 (input CLK, input D, input RESET_B, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(Q), .SCE(1'b0), .Q(Q)
  );
endmodule
