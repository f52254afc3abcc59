Layout runs
===========

Each run is named by level and number. A run that decided something has a record in this folder;
the others are listed here only. Timing is the flow's own at the last stage reached: setup WNS and
TNS at the slow corner, hold WNS at the fast corner, on extracted wires where the run reached the
ECO stage and on global routes otherwise. Overflow is the global router's count of tracks over
capacity at the end (at the first routes in brackets). DRC is the router's marker count after
detailed routing. Cell area excludes fill and macros. ``eco-1`` is ``part-14`` with the release 1.2 ECO
and ``eco-2`` is ``top-28`` with the release 1.3 ECO. Their timing is the flow's reading on the
project's extraction with fill (``eco-2``'s the flat reading of both levels), and their DRC the
router's markers on the nets that the ECO routed.

=======  =====  ================  =========  ==========  =========  =================  =====  ===========
Run      Level  Stage reached     WNS (ns)   TNS (ns)    Hold (ns)  Overflow           DRC    Cell area
=======  =====  ================  =========  ==========  =========  =================  =====  ===========
part-1   part   GDS               +0.226     0           +0.043     0 (3,177)          0      531,167
top-1    top    clock tree        -1.830     -23.841     +0.035     not reached        --     411,780
part-2   part   GDS               +0.592     0           +0.013     0                  0      543,906
top-2    top    global route      +0.323     0           +0.040     stopped (95,911)   --     411,221
part-3   part   GDS               +0.561     0           +0.050     0 (4,021)          0      542,482
top-3    top    global route      --         --          --         stopped (118,318)  --     --
top-4    top    ECO (GDS failed)  +0.058     0           +0.064     0 (44,785)         0      488,917
part-4   part   GDS               +0.618     0           +0.002     0 (4,169)          0      544,654
top-5    top    GDS               -0.000     -0.000      +0.071     0 (46,555)         0      491,663
part-5   part   GDS               +0.288     0           +0.094     0 (3,907)          0      548,070
top-6    top    GDS               +0.007     0           +0.094     0                  0      519,368
part-6   part   GDS               +0.269     0           +0.081     0                  0      547,951
top-7    top    GDS               -0.026     -0.084      +0.069     0 (45,298)         0      526,416
top-8    top    GDS               +0.017     0           +0.050     0 (45,613)         0      517,786
top-9    top    GDS               +0.117     0           +0.071     0 (45,298)         0      533,448
top-10   top    GDS               +0.116     0           +0.071     0 (45,298)         0      533,528
top-11   top    GDS               +0.050     0           +0.066     0                  0      --
top-12   top    GDS               +0.073     0           +0.066     0                  0      518,171
part-7   part   GDS               +1.017     0           +0.082     0                  0      551,416
top-13   top    GDS               -0.147     -0.332      +0.063     not kept           0      --
part-8   part   GDS               +1.046     0           +0.076     0 (2,173)          0      550,288
top-14   top    GDS               +0.161     0           +0.065     3 (49,600)         0      502,128
top-15   top    GDS               +0.161     0           +0.065     3 (49,600)         0      502,128
top-16   top    GDS               +0.255     0           +0.064     3 (49,600)         0      511,706
part-9   part   GDS               +1.071     0           +0.089     5 (2,758)          0      555,451
top-17   top    GDS               +0.017     0           +0.083     6 (52,211)         0      533,635
top-18   top    GDS               -0.102     -0.102      +0.054     250 (51,487)       0      546,343
part-10  part   GDS               +1.045     0           +0.079     0 (2,173)          0      550,248
top-19   top    GDS               -0.013     -0.013      +0.057     4 (51,929)         3      529,799
part-11  part   GDS               +1.065     0           +0.090     0                  0      555,649
top-20   top    GDS               -0.317     -6.563      +0.062     4                  0      549,364
part-12  part   GDS               +1.068     0           +0.084     5 (2,758)          0      555,176
top-21   top    GDS               +0.090     0           +0.063     not kept           580    537,411
part-13  part   GDS               +1.066     0           +0.087     5 (2,758)          0      555,183
top-22   top    GDS               -0.035     -0.035      +0.065     11 (49,348)        0      517,318
top-23   top    GDS               -0.035     -0.035      +0.065     11 (49,348)        0      not kept
top-24   top    GDS               -0.005     -0.005      +0.079     11 (49,348)        0      517,578
top-25   top    GDS               -0.018     -0.018      +0.079     11 (49,348)        0      517,759
top-26   top    GDS               +0.038     0           +0.052     --                 1,022  518,144
part-14  part   GDS               +1.066     0           +0.087     --                 0      555,183
top-27   top    ECO (stopped)     --         --          --         --                 2,786  --
top-28   top    GDS               +0.106     0           +0.053     --                 0      525,461
top-29   top    GDS               +0.081     0           +0.077     --                 0      513,350
eco-1    part   metal-only ECO    +1.066     0           +0.087     --                 0      555,183
eco-2    top    metal-only ECO    +0.164     0           +0.032     --                 0      525,461
=======  =====  ================  =========  ==========  =========  =================  =====  ===========

After ``top-8`` the top went back to the settings of ``top-7`` and was built again; every report
of the stages came out the same. ``top-9`` and ``top-10`` changed only the top's ECO stage, and the
build in place was ``top-10`` until the RTL's packed arrays moved the top to ``top-11`` and
``top-12``, which was the build in place until ``top-14``.

At detailed placement, with scan flip-flops, clock gates, the long-life
derates and the uncertainty in and ideal clocks, the builds in place read a
setup WNS of +0.921 ns (``part-8``) and +0.401 ns (``top-14``) at the slow
corner, within 5% of the period (-0.357 ns), from each level's
``reports/3_3_dplace.txt``. ``part-6`` and ``top-12`` read +0.660 ns and
-0.279 ns there.

``top-1`` is at the clock tree stage, on placement estimates. ``top-2`` is after the clock tree
stage; its routing was stopped. ``top-3`` was stopped in global routing before any timing was
reported on its routes.

``part-7`` to ``top-14`` are built on the RTL of the second review of the plan (*Semois-TRF design
review*, Second review of the plan). ``part-8`` and ``top-14`` add the clock-trunk layers and the
top's hold-cell rebuild. ``top-15`` is ``top-14`` built again after the configuration bus's exception
was named through the partitions' pins; its DEF is the same. ``part-8`` and ``top-15`` are the builds
in place, and both passed a whole sign-off run. ``top-14`` has 3 tracks of global-route overflow
at one gcell edge of the east strip, which detailed routing resolved (0 markers).

``top-16`` is ``top-15``'s route with the ECO stage that balances the clock over both levels'
flip-flops. It and ``part-8`` were built again from a clean checkout for the closure run, and the
partition's DEF came out the same. Both were built once more from a clean checkout of the release commit for the
release 1.0 run, and both DEF files came out the same as in the closure run.

``part-9`` and ``top-17`` add the spare cells of release 1.1, 24 groups in the partition and 16 at
the top. ``top-18`` is ``top-17`` with 12 groups at the top. ``top-17`` misses setup at sign-off.
``part-10`` and ``top-19`` add the fill stage on release 1.0's flow, with 1.0 um of keep-out from
every wire. ``part-11`` and ``top-20`` bring spare cells, decap cells, fill at 0.45 um from the
Metal2 to Metal5 wires, the extraction with fill and the new TopMetal2 pitch together. The top's
setup misses in both. ``part-12`` and ``top-21`` fill the gaps between the wires to their edges and
keep the reset trees as built; ``top-21``'s overflow was not kept, since ``top-22`` was built over it.
``part-13`` and ``top-22`` cut the gap fill to the kit's maximum width and put diodes on the kept
reset trees, ``top-23`` and ``top-24`` end the top's ECO with the repair on routes, and ``top-25``
runs the ECO's clock repeater pass a second time on the routed tree. ``top-26`` adds the check of
slew and load on the filled wires; its DRC count is the router's after that repair, all fill inside
the SRAMs. ``part-14`` keeps fill off the SRAMs. ``top-27`` was stopped in its ECO stage; its DRC
count is the route stage's. ``top-28`` and ``top-29`` are trials of a wider east strip, by 20.16 and
10.08 um, and ``top-28``'s outline is the derivation's since. Overflow was not read for these runs
(--). ``part-14`` and ``top-28`` were built again from a clean checkout for the release 1.1 run, on
a machine that had replaced the one of the earlier builds; the flow's figures and sign-off's came
out the same to the digit, and the DEF files were not compared, since the earlier builds were gone.

Records
-------

- ``part-1-reset-chains.rst``: part-1, slew at the resets, and the reset trees.
- ``top-1-reset-chain.rst``: top-1, recovery through a 55-stage chain, unread inputs.
- ``top-2-east-strip.rst``: top-2, overflow beside the calorimeter tables, tables moved south.
- ``top-3-route-adjustment.rst``: top-3, overflow along the east strip, layer adjustments.
- ``part-2-outline-and-skew.rst``: part-2 to part-4, the new outlines and the skew bound.
- ``top-4-gds-and-hold.rst``: top-4 and top-5, the GDS merge and the hold cells.
- ``signoff-timing.rst``: part-4 to top-6 against sign-off's timing, via resistance, tie buffers.
- ``top-7-signoff.rst``: part-6 and top-7 at sign-off, the last misses.
- ``top-9-eco.rst``: top-9 and top-10, late clock branches and scan-enable slews in the ECO stage.
- ``top-11-packed-arrays.rst``: top-11 and top-12, the rebuild after the RTL's packed arrays, and the ECO margins.
- ``trunk-1-trial.rst``: causes of the trunk and hold-cell shares, and a trial outside the signed-off build.
- ``signoff-part-6.rst``: the partition's whole sign-off.
- ``part-7-reset-nets.rst``: part-7 and part-8, reset and tie nets after the reset moved to a register.
- ``top-13-config-bus.rst``: top-13 and top-14, the configuration bus, the mask inputs and the hold cells.
- ``signoff-part-8-top-15.rst``: the whole sign-off of both levels on the second review's RTL.
- ``top-16-flat-clock.rst``: top-16 and its trials, the clock balanced over both levels and the clock pins' transition.
- ``closure-part-8-top-16.rst``: the closure run, a whole sign-off of both levels from a clean checkout.
- ``release-1.0.rst``: the release 1.0 run, sign-off, hand-off views and release bars from a clean checkout.
- ``rebuild-1.0.rst``: release 1.0 built again on a new machine, the views' checksums, and the kit's density rules.
- ``spares-part-9-top-17.rst``: part-9, top-17 and top-18, the spare cells and the top's setup miss.
- ``fill-extraction.rst``: the extraction with fill, flat timing, views, ECO stage and hand-off on it, with a trial fill.
- ``fill-part-10-top-19.rst``: part-10 and top-19, the fill stage at both levels and the kit's density rules with it.
- ``fill-spares-part-11-top-20.rst``: part-11 and top-20, fill, spare cells, decap cells and the extraction with fill in one flow, with a whole sign-off of each level.
- ``fill-off-srams-top-26-top-29.rst``: top-26 to top-29 and part-14, slew and load on the filled wires, fill kept off the SRAMs, the own fill-overlap check reading cells, and the east strip widened for its wires.
- ``gap-fill-part-12-top-24.rst``: part-12 to part-13 and top-21 to top-25, fill to the edges of the gaps between wires, the reset trees kept as built, and the repair on routes at the end of the top's ECO, with a whole sign-off of each level.
- ``release-1.1.rst``: the release 1.1 run, sign-off with density, own checks with fill, hand-off views and release bars from a clean checkout.
- ``top-shift-scene.rst``: why the flow's shift scene at the top reads setup about -30 ns where sign-off passes, and what the repairs of release 1.1 did there.
- ``eco-1.rst``: eco-1, the release 1.2 metal-only ECO on part-14 with top-28 kept: spares, nets on Metal1 to Metal3, routes with every other net held, masks, port timing, sign-off and own checks.
- ``release-1.2.rst``: the release 1.2 run, the ECO built on the rebuilt release 1.1 base, sign-off, own checks, hand-off views and release bars.
- ``eco-2.rst``: eco-2, the release 1.3 metal-only ECO of top-28 on the release 1.2 masks: the release 1.2 gate, the netlist change, the spare choices and their router markers, a copy of run_sampled, timing, sign-off and own checks.
