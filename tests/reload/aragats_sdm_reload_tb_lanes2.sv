// The directed test of the held prior terms at LANES = 2
module aragats_sdm_reload_tb_lanes2;

  aragats_sdm_reload_tb #(
    .LANES (2)
  ) bench ();

endmodule
