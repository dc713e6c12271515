release-05: first release 1.2 run, stopped at the change's sign-off
===================================================================

This run is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of
commit 5784ca2, with an empty build folder and an empty HOME. It built the
base with its spare cells, made the metal-only change of revision 1, built
the hand-off views from the change and ran both sign-offs side by side.
The change's sign-off failed one goal, so make stopped there: neither
density variant, the GDS comparison, the own checks, the release bars nor
the fill timing ran. Release 1.2 is run release-06 (runs/release-06.rst).

Verdicts
--------

The base: ``SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` (record wrote the run's figures to
runs/signoff.csv).

The change: ``SIGNOFF FAIL pce-eco (not signed off): 29 passed; failed:
goals; not applicable: rebuilt, levels, faults, record``, with the one
failed item ``nets_rerouted: 10 (at most 9)``. Every other check passed,
frozen (base layers, ports, pins, pin order and outline) and equivalence
with the patched RTL among them, and the other four frozen goals read 0.

Cause and fix
-------------

The ECO script destroyed and routed again the 9 nets whose pins changed.
The router's first pass left one spacing violation where the restart
net's new branch to ``spare_c25_mux2`` ran down the channel between
``u_cfg`` and ``u_ts2``, and its repair pass cleared it by moving a jog of
``_00681_``, an untouched net, at x = 859 um, y = 878 um:

::

   -NEW Metal3 ( 859680 876960 ) ( * 878220 )
   -NEW Metal3 ( 859200 878220 ) ( * 878640 )
   +NEW Metal3 ( 859680 876960 ) ( * 878640 )
   -NEW Metal3 ( 858240 878640 ) ( 859200 * )
   -NEW Metal3 ( 859200 878220 ) ( 859680 * )
   +NEW Metal3 ( 858240 878640 ) ( 859680 * )

The trial of the same flow on the layout before the release's last
settings had routed the same two spares with no other net moved, so this
rests on where the neighbours happen to lie. The fix (commit 0c5793a): the
ECO script compares every other net's wire before and after routing, and
make drops a try in which the router moved one and makes the change again
with the first try's spares passed over, one at a time and then together.
On this run's database the second try took ``spare_c24_mux2`` and moved no
other net.

Base figures
------------

Release-06 rebuilt the same base from a later commit: its final DEF is
byte for byte this run's, and its figures are given there. Sign-off: setup func slow
+0.536 ns, hold fast +0.095 ns, hold slow +0.303 ns, shift setup +19.017
ns, power 52.0 mW, static drop 1.49 mV (0.12%) on VDD and 1.77 mV (0.15%)
on VSS, 37,889 placed standard cells and 660 spares.
