Run 33: release 1.5
===================

``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release LOWPOWER_SIGNOFF_ARGS=--release
WIDEMEM_SIGNOFF_ARGS=--release`` on a clean clone of 96dfb6f beside the
project, so the lock check ran, followed by ``make handoff-1.5
SIGNOFF_RUN="run 33"``. ``make signoff`` built and signed off releases 1.0
to 1.4 and the wide-memory derivative one after the other, each with its own
checks, and after each of releases 1.0 to 1.4 wrote its hand-off set and
compared it with its release manifest. The run took 103 minutes (13:07 to
14:50 UTC) with the machine to itself. Commit 96dfb6f differs from ee8ead2,
the last commit that changed a build input, only in run records, the plan
and a route log excerpt.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - configuration
     - verdict, release bars
     - hand-off set
   * - ``ddsu`` (1.0)
     - SIGNOFF PASS, 29 checks
     - all 16 files equal to ``runs/r15-manifest-1.0.txt``, the GDS
       through its routed DEF
   * - ``ddsu_single_issue`` (1.1)
     - SIGNOFF PASS, 31 checks
     - all 16 files equal to ``runs/r15-manifest-1.1.txt``
   * - ``ddsu_1ghz`` (1.2)
     - SIGNOFF PASS, 30 checks
     - all 16 files equal to ``runs/r20-manifest-1.2.txt``, the GDS
       through the routed DEF sum of run 21
   * - ``ddsu_compact`` (1.3)
     - SIGNOFF PASS, 30 checks
     - all 16 files equal to ``runs/r25-manifest-1.3.txt``, the GDS
       through the routed DEF sum of run 24
   * - ``ddsu_lowpower`` (1.4)
     - SIGNOFF PASS, 30 checks
     - all 16 files equal to ``runs/r28-manifest-1.4.txt``, the GDS
       through the routed DEF sum of run 29
   * - ``ddsu_widemem`` (1.5)
     - SIGNOFF PASS, 30 checks (``record`` included)
     - written by ``make handoff-1.5``: ``runs/r33-manifest-1.5.txt``

Every own check passed on each configuration (``runs/r33-signoff.txt``):
the clock report, SLVT share, outline (54% for releases 1.0 to 1.2, 1.4 and
1.5, 60.6% for release 1.3), slice, the shift simulation through nine
chains and the four-state run. The figures of releases 1.0 to 1.4 are
those of their release runs.

The wide-memory derivative's figures equal run 32's, and its sign-off
figures equal the row that run 32 recorded in ``runs/signoff.csv`` (the
``record`` check passed on all 21): 12.659 mW at SS on the workload
(estimate; the two SRAMs 6.389 mW of it), setup +30.0 ps at SS, hold +15.6
ps at FF, drop 0.44% (2.80 mV), SLVT 4.1%, cell area 4,274.7 um2, wire
175,764 um, 25,395 synthesized cells, utilization 54.60% at the start; clock
insertion 250.5 ps and skew 13.7 ps at SS (148.7 and 11.8 ps at FF), port
registers 5.8 ps from the mean; the SRAM clock pins at 240.7 and 241.3 ps
with 27.6 and 27.8 ps of rising slew at SS; 2,086 slice registers with the
worst 0.000 um from its site. The mutant draw caught 30 of 30 mutants and 20
of 20 control mutants; five of them are in the seed unit (two in
``ddsu_seed``'s write state, one in its read, one in an SRAM wrapper's
enable and one at an SRAM clock gate's clock pin). Sign-off's
``rtl`` check passed with a note that 410 of its 13,821 compare points rest
on 20,000 random cycles rather than a proof.

The routed DEF's sum is ``0aa84fe39f28ce71a82f1c683e30616e137fbd37eadb636ec01ee6cfe1482705``;
``make signoff`` now compares a rebuilt 1.5 set with
``runs/r33-manifest-1.5.txt``, the GDS through that sum
(``RELEASE_1_5_DEF_SHA256``). On run 33's build the comparison found all 17
files equal, and on a copy of the set with one line added to ``shift.sdc``
it reported that file and failed.

The set holds the GDS, the LEF, Liberty for SS, TT and FF (each written in
a session with its corner alone, from constraints without driving cells),
the netlist, SPEF for each corner, the stand-alone ``func.sdc`` and
``shift.sdc`` (equal to ``grade/widemem/handoff``), the slice script, the
build's slice placement script, report and check, the seed table's
generator and image, and the manifest, which names release 1.5, run 33,
commit 96dfb6f, a clean tree and ``SIGNOFF PASS``.

After the run
-------------

``make idle-power GRADE=widemem`` with ``IDLE_NETLIST``, ``IDLE_DEF``,
``IDLE_SPEF`` and ``IDLE_SDC`` naming the routed netlist and DEF, sign-off's
SS parasitics and ``grade/widemem/handoff/func.sdc``, and ``IDLE_LIMITS``
naming ``signoff/ddsu_widemem.limits.toml``, on this run's build with the
script of commit c39b8e3 (the SRAM view as make names it): over the 32
cycles from 57,071.2 to 57,106.8 ns with no operation in flight and no ring
packet, an estimated 9.231 mW at SS, of which 6.000 mW is the limits'
allowance for the two SRAMs and 0.882 mW the clock group (release 1.4:
9.39 mW). Over the workload window the same script gave 12.649 mW against
sign-off's 12.659 mW. With ``IDLE_LIMITS`` naming ``signoff/ddsu.limits.toml``,
which gives no ``macro_mw.fakeram_256x128``, it stopped with that message.
The three runs took 7.5 minutes.

``scripts/density_map.py`` with ``keepout=each`` (each SRAM with its 2.16
um halo, since the channel between them holds logic) on the routed DEF:
standard cells 4,328.2 um2 in 8,838.6 um2 of room, 49.0%; of 413 bins of
4.86 um, 8 at 90% and above, median 57.7%, 90th percentile 78.8%, highest
95.6% (``runs/r33-density-widemem.png``). Release 1.4's routed DEF of this
run, with the default row keepout, gives 52.7% of 8,168.3 um2, median
61.4%, highest 106.3%, the 52.7% that the README gives for release 1.4. With
``keepout=each`` on release 1.4's DEF, whose SRAM halos touch in the
channels, the script stopped on the overlapping halos.
