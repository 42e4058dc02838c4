# Scan-input proof on planted netlists

source [file join [file dirname [info script]] check_common.tcl]
set check_name scan_inputs_selftest
set build [setting SELFTEST_BUILD build/checks/scan-inputs-selftest]
file mkdir $build

# Write a block with two good scan inputs and four bad ones
# scan_in[1] reaches a D pin, scan_in[2] an SI pin whose SE is free and scan_in[3] an output.
# scan_in[4] and scan_in[5] enter a submodule, as the partitions' scan inputs do at the top:
# the first reaches an SI pin there, the second a D pin.
set stream [open $build/planted.v w]
puts $stream {module inner(input clk, input scan_en, input [1:0] scan_in, input d, output [1:0] qn);
  wire buffered;
  BUFx2_ASAP7_75t_R in_buffer(.A(scan_in[0]), .Y(buffered));
  SDFHx1_ASAP7_75t_R good(.CLK(clk), .D(d), .SE(scan_en), .SI(buffered), .QN(qn[0]));
  SDFHx1_ASAP7_75t_R data_pin(.CLK(clk), .D(scan_in[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
endmodule
module planted(input clk, input scan_en, input other_en, input [5:0] scan_in, input d,
  output [4:0] q, output scan_out);
  wire [1:0] inner_qn;
  inner sub(.clk(clk), .scan_en(scan_en), .scan_in(scan_in[5:4]), .d(d), .qn(inner_qn));
  INVx1_ASAP7_75t_R out3(.A(inner_qn[0]), .Y(q[3]));
  INVx1_ASAP7_75t_R out4(.A(inner_qn[1]), .Y(q[4]));
  wire buffered, gated;
  wire [2:0] qn;
  BUFx2_ASAP7_75t_R in_buffer(.A(scan_in[0]), .Y(buffered));
  SDFHx1_ASAP7_75t_R good(.CLK(clk), .D(d), .SE(scan_en), .SI(buffered), .QN(qn[0]));
  AND2x2_ASAP7_75t_R gate(.A(scan_in[1]), .B(d), .Y(gated));
  SDFHx1_ASAP7_75t_R data_pin(.CLK(clk), .D(gated), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_R free_enable(.CLK(clk), .D(d), .SE(other_en), .SI(scan_in[2]), .QN(qn[2]));
  BUFx2_ASAP7_75t_R out_buffer(.A(scan_in[3]), .Y(scan_out));
  INVx1_ASAP7_75t_R out0(.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R out1(.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_R out2(.A(qn[2]), .Y(q[2]));
endmodule}
close $stream

# Time it in func
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ INVBUF SIMPLE} {
  read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*] 0]
}
read_verilog $build/planted.v
link_design planted
create_clock -name clk -period 980 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {scan_en other_en scan_in* d}]
set_output_delay -clock clk 0 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# Expect no miss on the good input and one on each bad one
set failed 0
foreach {bit expected} {0 0 1 1 2 1 3 1 4 0 5 1} {
  lassign [scan_input_misses [get_ports "scan_in\[$bit\]"]] ends misses
  set verdict [expr {($misses > 0) == $expected ? "as planted" : "WRONG"}]
  puts "scan_inputs_selftest: scan_in\[$bit\] $ends endpoints, $misses misses, $verdict"
  if {$verdict ne "as planted"} {
    set failed 1
  }
}
if {$failed} {
  stop "the proof did not judge the planted inputs as planted"
}
puts "scan_inputs_selftest: PASS, the proof failed on each bad input and passed the good ones"
exit 0
