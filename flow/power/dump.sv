// Value dump of the testbench's cluster, opened by +dump=FILE
module register_dump;

  string file;

  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, pec_cluster_tb.dut);
    end
  end

endmodule

bind pec_cluster_tb register_dump u_register_dump ();
