// One bit of the revision field, wired to one of two tie cells so that a metal change can flip it.
module tob_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  (* dont_touch = "true" *) logic high;
  (* dont_touch = "true" *) logic low;

  // Both cells stay in every revision, and their nets are read as nets, not as constants. Only the one that
  // carries the bit has a load.
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_hi (
    .H (high)
  );

  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_lo (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
