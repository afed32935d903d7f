// Revision byte of the ID register, held apart so that a layout can tie each bit on its own.
module spa_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  assign value = VALUE;

endmodule
