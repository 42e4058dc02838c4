Top on the routed partition's views
===================================

The top was placed, given its tree and routed globally on views written from the
routed partition of ``part-closure-1.rst`` (``make top-groute
PART_DB=build/part/final.odb``, flow of ``6edf7cc``, RTL of ``2b16922``). Before
this run the top had only seen views of the globally routed partition.

Views
-----

Each corner's view was written in a session of its own, from the extracted
partition. The routed partition's clock insertion delay at the slow corner is
338.7 ps rising and 362.5 ps falling, against 418.1 ps in the view of the
globally routed partition, so the top's tree had 70 to 80 ps less to match.
The abstract is unchanged, so the floorplan was not run again.

Results
-------

===================================  ==========================  =========================
Figure                               Last trial (top-closure-1)  This run
===================================  ==========================  =========================
Placed setup WNS at 0.980 / 0.943    not recorded                +4.0 / -33.0 ps
Partition pins on the trunk (slow)   within 1.5 ps               458.3 to 460.4 ps
Delay buffers ahead of the top tree  14                          11
Top flops' mean arrival, slow/fast   929 / 579 ps                826.8 / 515.8 ps
Hold buffers at the tree             5,630                       4,303
Setup WNS after the tree             not recorded                -161.0 ps (scan_in[24])
Global route overflow                0                           0
Setup WNS / TNS after global route   -58.2 / -447.1 ps           -108.0 / -994.6 ps
Hold WNS at FF after global route    -89.8 ps                    -66.4 ps
===================================  ==========================  =========================

The stages took 376 s (placement), 715 s (tree) and 388 s (global route) on 4
threads. The worst setup path after global route runs inside the output gate::

   Startpoint: u_result/u_output_gate/lookup_outputs[32]$_DFF_P_
   Endpoint: u_result/u_output_gate/partial_high[2][21]$_DFF_P_
                      951.7  951.7   clock network delay (propagated)
               377.2  125.5 1183.7 v u_result/u_output_gate/place8968/A (BUFx12f_ASAP7_75t_SL)
                      850.3 1830.3   clock network delay (propagated)
                            -108.0   slack (VIOLATED)

Its launch flop is clocked 101.4 ps after its capture flop, and one wire of the
path takes 125.5 ps. The worst hold paths at the fast corner run from
``u_part2`` into the result FIFO (-66.4 ps), because the partitions behind one
delay buffer arrive later than the top's flops at the fast corner.

The trunk
---------

The clock port is on the west edge. The trunk to ``u_part0/clk`` has 13
BUFx16f and takes 559.3 ps at the slow corner at global route: 283 ps to the
end of its run along the row, 33 ps in the centre buffer, 164 ps from the
centre back west to the western pair (one step alone takes 101.6 ps) and 78 ps
in the partition's own step and leaf buffer. The top's own tree starts at the
port behind 11 BUFx4 delay buffers (about 270 ps), and its clock tree adds about
550 ps more, because its root is on the west edge and the tree's first levels
are repeaters across the strip. A path between the top and a partition shares
only the port with the other clock branch, so 5% OCV acts on about 830 ps on
each side.

The next step is to let the top's tree and the partitions share the trunk: the
top's root should be a tap of the trunk near the strip's centre, so that both
branches part there and the common path takes the derate off about 300 ps, and
the partitions' arrival should come from a row trunk fed from the port side
rather than from the centre and back.

What failed or went unchecked
-----------------------------

The top was not routed in detail, because setup (-108.0 ps) and hold (-66.4 ps)
were not near closure at global route. Its IR drop, flat timing and the rtl
check were not run. The views came from the partition before its repair stage
(``part-closure-2.rst``), whose clock and timing changes are small.
