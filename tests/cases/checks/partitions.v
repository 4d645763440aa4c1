// Stand-in for a placed top: four lane blocks, one parser block and a few cells
module partitions (input clock, input data, output result);
  wire stage;
  fakeram_256x64 u_lane0 ();
  fakeram_256x64 u_lane1 ();
  fakeram_256x64 u_lane2 ();
  fakeram_256x64 u_lane3 ();
  fakeregfile_128x64 u_parser ();
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clock), .D(data), .QN(stage));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clock), .D(stage), .QN(result));
endmodule
