module erj_tie_low (
  output logic low
);

  TIELOx1_ASAP7_75t_R u_tie (
    .L (low)
  );

endmodule
