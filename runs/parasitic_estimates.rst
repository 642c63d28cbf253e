Parasitic estimates against extraction
======================================

Before detailed routing, repair sees only estimated wire parasitics. In the
release run (commit 126ecb9, build folder
``/var/cache/caloocan/rel1/build/caloocan_rx``) repair at global route read a
setup WNS of -0.350 ns, while sign-off read -0.848 ns on the same netlist. The
worst sign-off path runs through the FFT multiplier of the demodulator, where
two ``sg13g2_buf_2`` cells drive loads of 0.19 and 0.20 pF. We compared the
estimates with the extraction of that run's routed block and fitted new wire
settings from it.

Note that the flow does set wire RC today. ``read_constraints`` in
``flow/settings.tcl`` (and ``flow/place_global.tcl`` on its own) sources the
ORFS platform's ``setRC.tcl``, a correlation made on other designs (aes, gcd,
ibex, riscv32i, spi). The LEF values are therefore never used, and the fits
below return the ``setRC.tcl`` capacitances, not the LEF's.

How it was compared
-------------------

``scripts/compare_parasitics.tcl`` runs as three OpenROAD sessions at four
threads, one at a time, and writes only into ``OUT``::

   export BUILD=/var/cache/caloocan/rel1/build/caloocan_rx
   S=/var/cache/caloocan/rel1/build/signoff/caloocan_rx/parasitics
   OUT=/var/cache/caloocan/hE/base SESSION=estimate openroad -threads 4 -exit scripts/compare_parasitics.tcl
   OUT=/var/cache/caloocan/hE/final SESSION=extract REFERENCE_SPEF_slow=$S/slow_1p08V_125C.spef \
     REFERENCE_SPEF_fast=$S/fast_1p32V_m40C.spef openroad -threads 4 -exit scripts/compare_parasitics.tcl
   OUT=/var/cache/caloocan/hE/final SESSION=estimate WIRE_RC=wire_rc.tcl openroad ...
   OUT=... SESSION=compare REFERENCE=$S/slow_1p08V_125C.spef openroad ...

The estimate session reads ``route_global.odb`` with the constraints as
``flow/route_global.tcl`` reads them, and writes the placement and
global-route estimates as SPEF. The extract session runs the extraction of
``flow/finish.tcl`` on ``final.odb``. Timing is ``func`` with the kit's slow
and fast Liberty and the SRAM views of ``flow/settings.tcl``. The
``base`` folder holds the estimates with ``setRC.tcl``, the ``final`` folder
those with ``wire_rc.tcl``, a file of the settings given below, sourced
after it. The compare session reads
the extract session's files from the same folder, so they were linked into
``base``.

Sign-off's slow SPEF is the flow's nominal extraction with ``*C_UNIT 1.12
PF``. Apart from that line and the date the two files are identical
(``cmp``). The fast SPEF carries 0.88, and resistance is not scaled. The
estimates at the slow corner are therefore judged against the sign-off slow
SPEF, and the extracted values below are given at nominal.

Per layer, the extracted capacitance of the 109,755 signal nets is fitted
as a sum of routed length per layer (``report_wire_length -detailed_route``),
and the resistance as a sum of length per layer and vias per cut layer. The
global-route estimate is fitted in exactly the same way on the same routed
lengths, so that the ratio of the two fits is the estimate's error on each
layer. The resistance fit leaves a spread of only 0.998 to 1.002 per net. The
capacitance fit leaves 0.76 to 1.19 (10% to 90%), which is the effect of
routing density that no per-layer value can follow.

Per layer
---------

Lengths are in metres, capacitance in fF/um and resistance in ohm/um (ohm
per cut for vias), all at nominal. The LEF values are RPERSQ over width and
CPERSQDIST times width plus twice EDGECAPACITANCE. The ratios compare the
global-route estimate with the extraction on the routed lengths.

======  ======  ======  =====  ========  =====  =====  =============  ============
Layer   Routed  Global  C ext  C setRC   C LEF  C new  C ratio        C ratio new
                route                                  setRC
======  ======  ======  =====  ========  =====  =====  =============  ============
Metal2  1.62    2.50    0.149  0.169     0.093  0.106  1.41           0.99
Metal3  2.48    3.78    0.168  0.183     0.092  0.159  1.05           1.00
Metal4  1.13    1.41    0.143  0.166     0.092  0.141  1.05           1.00
Metal5  1.69    1.79    0.179  0.086     0.089  0.177  0.43           0.99
======  ======  ======  =====  ========  =====  =====  =============  ============

======  =====  ========  =====  =====  =============  ============
Layer   R ext  R setRC   R LEF  R new  R ratio        R ratio new
                                       setRC
======  =====  ========  =====  =====  =============  ============
Metal2  0.442  2.54      0.515  0.316  5.38           1.15
Metal3  0.441  1.54      0.515  0.418  3.44           1.56
Metal4  0.432  0.63      0.515  0.427  1.47           1.07
Metal5  0.440  0.68      0.515  0.434  1.56           1.04
Via1-4  20.1   2.0       20     20     0.04 to 0.63   0.50 to 1.98
======  =====  ========  =====  =====  =============  ============

Metal1 carries no routed wire (only 461,136 Via1 cuts from the pins), and
TopMetal1 and TopMetal2 carry no signal. Metal5 is where ``setRC.tcl`` fails
worst, at less than half the extracted capacitance, and Metal5 is where the
long nets run. The per-layer resistance ratios of the estimate cannot be
told apart from its vias. Its fit puts 40 ohm on each routed Via1 cut and
10 ohm on each Via2 cut, where the extraction has 20 ohm, since the global
route's via stacks do not fall where the detailed router's do. The totals
below are the better measure of resistance.

Net by net
----------

Ratio of estimate to sign-off's slow SPEF for the signal nets of at least
1 fF, as the ratio of sums, the median and the 10% to 90% range. The second
line of each pair takes only the 2,329 nets routed over 400 um.

==================  ========================  ========================
Estimate            ``setRC.tcl``             ``wire_rc.tcl``
==================  ========================  ========================
placement C         0.90, 0.91, 0.70-1.19     1.00, 1.02, 0.78-1.33
  over 400 um       0.84, 0.89, 0.64-1.17     0.94, 0.99, 0.72-1.31
placement R         0.67, 0.40, 0.21-0.89     0.70, 0.63, 0.54-1.07
  over 400 um       1.90, 1.88, 1.11-2.92     1.09, 1.09, 0.73-1.56
global route C      1.00, 1.35, 0.91-2.29     1.03, 1.11, 0.81-1.81
  over 400 um       0.63, 0.65, 0.42-1.02     0.98, 0.98, 0.80-1.25
global route R      0.71, 0.67, 0.44-1.01     1.23, 1.32, 1.00-1.62
  over 400 um       0.92, 0.91, 0.66-1.20     1.08, 1.09, 0.98-1.18
==================  ========================  ========================

The 2,795 clock nets move from 1.10 to 1.03 in capacitance at global route
and from 0.87 to 0.99 at placement. With ``setRC.tcl`` the capacitance at
global route matched on the whole only because short nets on Metal2 were
overstated as much as long nets on Metal5 were understated. Short nets stay
high (median 1.15 under 100 um), since the global route measures its wires
in whole gcells.

Two nets of the worst sign-off path show both failures (slow corner):

===========  =====  ===========  ===========  ===========  ============
Net driver   Wire   Sign-off     Global       Global       Placement
             (um)   SPEF         setRC        new          new
===========  =====  ===========  ===========  ===========  ============
place29076   938    190 fF       112 fF       168 fF       61 fF
place29074   713    168 fF       91 fF        131 fF       52 fF
===========  =====  ===========  ===========  ===========  ============

Their routes are about three times as long as their Steiner trees at
placement, a detour that no wire setting at placement can recover.

Slack
-----

Setup at the slow corner and hold at the fast one, ``func``. "Kit" is the
Liberty that ``flow/settings.tcl`` reads (revision 0.1.4); sign-off reads
the ORFS platform's copy (revision 0.1.3).

========================================  ========  =========  ========  ==========
Parasitics                                Liberty   WNS (ns)   TNS (ns)  Hold WNS
========================================  ========  =========  ========  ==========
placement estimate, ``setRC.tcl``         kit       -0.772     -81.0     -0.047
global-route estimate, ``setRC.tcl``      kit       -0.350     -31.8     -0.127
placement estimate, ``wire_rc.tcl``       kit       -0.599     -36.7     -0.046
global-route estimate, ``wire_rc.tcl``    kit       -0.793     -31.7     -0.018
nominal extraction (``finish.tcl``)       kit       -0.658     -8.8      -0.042
sign-off SPEFs                            kit       -1.042     -34.9     -0.046
sign-off slow SPEF                        platform  -0.848     -15.6
========================================  ========  =========  ========  ==========

The last row reproduces the sign-off figure, with the platform's slow
Liberty put in place of the kit's in an otherwise identical session. Of the
0.50 ns between -0.350 and -0.848 ns, the estimate's error against the
nominal extraction accounts for 0.31 ns and sign-off's 1.12 capacitance scale
for 0.38 ns, while the older Liberty gives 0.19 ns back.

With the fitted settings the global-route estimate reads -0.793 ns. That is
within 0.06 ns of the sign-off figure, but only because of the Liberty
difference. On the same Liberty it stays 0.25 ns short of -1.042 ns, while
TNS matches (-31.7 against -34.9 ns). The worst sign-off path reads
-0.722 ns under the new estimate. Its two heavy nets extract 9% and 27%
above the per-layer fit, being in the dense multiplier. That is inside the
spread of the fit and not a bias. Raising every capacitance closes the WNS but
overstates TNS:

==========================  =========  ==========
Capacitance on top of fit   WNS (ns)   TNS (ns)
==========================  =========  ==========
none                        -0.793     -31.7
5%                          -0.948     -66.9
8.5%                        -1.057     -113.7
10%                         -1.104     -141.7
==========================  =========  ==========

A first fit that used the extracted values per um unchanged read -1.088 ns,
but with TNS at -165.5 ns, because the global route overstates Metal2 and
Metal3 lengths by half. We kept the unbiased fit. The remaining 0.25 ns is
better held as a setup margin at global route than as inflated wires.

Settings
--------

The fit gives, for every defined corner, the values below (nominal), with
capacitance times 1.12 at ``slow`` and 0.88 at ``fast``:

==========================  ==================  ==================
Setting                     Resistance          Capacitance
==========================  ==================  ==================
Metal1                      0.688 ohm/um        0.149 fF/um
Metal2                      0.316 ohm/um        0.106 fF/um
Metal3                      0.418 ohm/um        0.159 fF/um
Metal4                      0.427 ohm/um        0.141 fF/um
Metal5                      0.434 ohm/um        0.177 fF/um
Via1 to Via4                20 ohm
``set_wire_rc -signal``     1.04 ohm/um         0.173 fF/um
``set_wire_rc -clock``      0.81 ohm/um         0.148 fF/um
==========================  ==================  ==================

Each layer value is the extracted one divided by the estimate's excess
length on that layer (Metal2 1.40, Metal3 1.06, Metal4 1.01, Metal5 1.02),
measured from an estimate with the extracted values. Metal1 is not measured
and takes the rule file's resistance and Metal2's capacitance. The placement
capacitance is the sum of extracted capacitance over the sum of Steiner
length. The placement resistance is the slope of a straight-line fit over
Steiner length (intercept 130 ohm, the vias), since a per-um value that
matched the totals would put over three times the extracted resistance on
long nets.

Trial in the flow
-----------------

The settings were put in place of ``setRC.tcl`` in ``read_constraints`` and
in ``flow/place_global.tcl``, and the flow was run from global placement on
the netlist and floorplan of ``build/f1`` (commit eeed583, four threads,
``build/f2``). Placement repair met the new estimates as well as the old
ones, but global route read far more to repair, and hold repair there
stopped the stage::

   global route: slack: setup WNS -1.710 ns TNS -452.2 ns (slow), hold WNS -0.135 ns TNS -3.3 ns (fast)
   [ERROR RSZ-0025] max utilization reached.

======================================  ==============  ==============
Stage (setup WNS / TNS, slow)           ``build/f1``    ``build/f2``
======================================  ==============  ==============
detailed placement                      -0.107 / -0.3   -0.120 / -1.0
repair after the tree                   -0.137 / -3.0   -0.184 / -5.4
global route, before repair             -1.296 / -202   -1.710 / -452
global route, after setup repair        -0.502 / -24    -0.251 / -84
======================================  ==============  ==============

So the settings are not in the flow. Before they can be, the repair at
global route needs room (RSZ-0025 came at the flow's limit of 70% utilization) or the worst nets need shorter routes, which is the
placement work on the FFT multiplier.

Not compared
------------

- The fit and the check use the same run. No second routed block was
  compared, and the one flow trial with the new settings stopped at global
  route.
- Shift mode, the typical corner and hold on its own paths were not
  compared. The fast corner only takes the 0.88 scale from sign-off.
- TopMetal1, TopMetal2 and their vias carry no signals and were left at
  the LEF values.
- ``flow/finish.tcl`` reads the nominal extraction back, so its setup WNS
  (-0.658 ns here) will stay 0.38 ns more hopeful than sign-off on the same
  Liberty.
- The flow's slow Liberty differs from sign-off's by 0.19 ns on the worst
  path. Which revision is right was not looked into.
