// Scan chain output gate, the kit's AND cell so the layout can reconnect its tail input
module scan_out_gate (
  input  logic scan_en,
  input  logic tail,
  output logic scan_out
);

  sg13g2_and2_1 u_cell (
    .A(scan_en),
    .B(tail),
    .X(scan_out)
  );

endmodule
