======================================
TR-1: the trunk from the root to P0/P1
======================================

Release 1.3 brings the core clock to the clock pins of P0 and P1 at 150.7 ps at SS, against the plan's 150 ps and
release 1.2's 142.7 ps. TR-1 reads the root net ``clk_core_root_clock`` and its driver and loads in both releases'
final layouts: release 1.2 as SO-9 rebuilt it at 8eff049, release 1.3 as SO-10 built it at b5996b8. The layouts were
read from their databases and DEF, the wires from both extractions (the router's ``final.spef``, which the trunk
target reads, and openroad's ``drt.spef``, made as sign-off's is), and both were timed at SS with the top's
constraints. The timing gives exactly the 142.7 and 150.7 ps of the two final logs.

The route is the same in both releases: the same cells at both ends, M6 for the run with short M5 and M7 jogs, 185 um
on the west leg, and the same three loads. What changed lies at both ends of the root buffer.

=============================================  ====================  ====================
item                                           release 1.2           release 1.3
=============================================  ====================  ====================
root cell and place                            BUFx24 LVT at         BUFx24 LVT at
                                               (299.81, 8.91), FS    (301.48, 7.29), FS
loads on the root net                          west1, east1          the same
                                               (BUFx24), centre
                                               feed (BUFx4)
loads on the ``clk_core`` pin net              root, west feed       root, west feed
                                               (BUFx4)               (BUFx5), north1 and
                                                                     north2 feeds
slew at the root's input                       26.2 ps               31.0 ps
west leg on M6, VIA67 on the leg               184.8 um, 4           185.5 um, 6
track of the long west run                     free tracks on both   80 nm above the VDD
                                               sides                 M6 strap, west feed
                                                                     line two tracks up
west leg C, path R (``final.spef``)            25.6 fF, 2,407 ohm    28.2 fF, 2,444 ohm
wire delay root to west1, slew at west1        31.4 ps, 101 ps       35.1 ps, 112 ps
partition clock pin (partition view)           7.45 fF               5.71 fF
``u_part0/clk`` at SS                          142.7 ps              150.7 ps
=============================================  ====================  ====================

Each release was timed again with the other release's root-net parasitics. The root net is worth 5.3 ps in both
directions: 3.6 ps in the wire and 1.3 ps in the west spine buffer, from its slower input. The slower input of the root
adds 4.5 ps: 3.0 ps up to the root's input and 1.4 ps in the root. The lighter partition clock pin gives back 1.5 ps.

The cause is release 1.3's clock plan. The north-strip trees are fed from the ``clk_core`` pin beside the root, so the
pin net drives two more feed buffers and a larger west feed, and the root was legalized one row lower, beside the new
feeds, where its west leg runs beside the VDD strap and the west feed line. The second part rests on the router's
extraction: openroad's extraction of the same wires gives release 1.3 slightly less capacitance than release 1.2
(25.8 against 26.9 fF on the west leg), and timed on it the two releases are 1.5 ps apart.

The trunk's non-default rule is assigned but was not routed in either release: 372 of 373 um of the root net are
written as taper at the default 32 nm width. The single spine stage on each side was sized for double width.

Release 1.3's records gave the root-to-west wire as 38 ps and 46 ps with 140 ps of slew. Those figures do not
reproduce from either extraction (openroad's gives 38.4 and 37.4 ps, with 122 and 118 ps of slew). This record
replaces them.

The fix needs a change of the clock plan, which the revision 2 ECO keeps frozen: feed the north trees from a buffer
that does not load the pin net beside the root, hold the root's row, and get the trunk's rule routed. It waits for a
release that changes the clock plan. Not checked: crosstalk between the spine and the feed line, the FF and typical
corners, why the legalizer chose the lower row, and why the router dropped the rule.
