module power_dump;

  string file;

  // Only the nets of the netlist itself are dumped, not those inside the cell models.
  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, spa_tb.dut);
    end
  end

endmodule
