f03: the clamp enables in the top bench
=======================================

This run takes up two items about the clamp enables of ``oit_power_ctrl``. Mutant 4 of
the top bench survives the first mutant draw, and the argument below, with a probe that
now runs from the repository, shows why it cannot be seen at the ports in two-state
simulation. Per-slice clamp enables stuck at 0, which no run had caught, are now caught
by the power run.

Mutant 4
--------

Every clamp enable register loads ``clamp_enable_next = ~reset_q | srt_clamp_q``, so it
is 1 in reset (Interface specification, section Power control). Mutant 4 holds
``~reset_q`` at 0, which leaves ``srt_clamp_q`` alone. The two designs then differ in
the clamp enables only, and only around a top reset. The argument, edge by edge, with
``rst_n`` sampled low at edges ``a`` to ``b-1``:

- ``reset_q`` is 0 after edges ``a`` to ``b-1``, so every top register with a reset
  takes its reset value at edges ``a+1`` to ``b``. The design's enables load 1 at those
  edges, the mutant's load ``srt_clamp_q``. The enables therefore differ only in a
  cycle that follows one of the edges ``k`` from ``a+1`` to ``b`` with ``srt_clamp_q``
  low. Only the last one, from ``b`` to ``b+1``, has the top out of reset.
- Input stage. The enable marks an incoming packet as bypassed, but a slot loads only
  while ``quad_ready_q`` is 1. That register takes ``accept_allowed``, which holds
  ``reset_q``, so it is 0 after every edge ``k`` and no slot loads.
- Dispatcher. The enable gates only actions on the head, and ``head_valid`` is cleared
  at every edge ``k``. Nothing is issued, popped, opened or ended.
- Open-tile table. It ends every tile under ``clamp_enable | slices_in_reset``, and
  ``slices_in_reset`` is 1 after edges ``a`` to ``b`` (from ``rst_n`` up to ``b-1``,
  from the slice reset register at ``b``). The term is 1 in both designs.
- Clamps. The mutant's open clamps pass what the slices still drive, since the slice
  reset passes through more registers than the top's. The cull chain reaches
  ``collect_q`` and the beat chains reach ``north_beat_q`` and ``south_beat_q``, which
  have no reset and load at every edge. They are read only when the expected-return line or the resolve token
  line pushes into a queue. Both lines are cleared at every edge ``k`` and nothing is
  issued or started at ``b+1``, so the value loaded at ``k+1`` is replaced at
  ``k+2`` unread. ``request_q`` is cleared at edges ``k`` and loads an open clamp's
  request only at ``b+1``. It is read only with ``streaming_q`` and ``turn_q`` set,
  which were cleared at ``b`` and cannot be set at ``b+1`` with the table empty.
- Scan outputs. The clamped slice scan outputs reach ``scan_out`` through the AND with
  ``scan_en``. Every slice drives its RTL ``scan_out`` at 0, so nothing passes.

Every port of the two designs is therefore equal in every cycle. This is an argument
and a simulation, not a proof. The sign-off's mutant check proved none of the survivors
equivalent (see the sign-off checks below), so it did not decide mutant 4 either way.

A bench check that read the power control's registers found the mutant, but the
sign-off rejects a bench that reaches inside the design, so the top bench has no such
check and the probe below runs outside the sign-off.

The probe
---------

``make probe-mutant4`` runs ``scripts/probe_mutant4.sh``. It copies the RTL files that
``design.json`` lists, the package left out, changes the line of mutant 4 in the copy
and prefixes every module name with ``mutant_``, all by ``sed``. The bench
``tests/mutant4_side_by_side_tb.sv`` runs ``oit_top`` and ``mutant_oit_top`` on the same
random packets, readies, scan inputs, resets and clamps, some of them out of the
specification (a one-edge ``rst_n``, a clamp released too early, ``scan_en`` pulses). It
compares every output at every falling edge and again after each input change. In every
cycle where the enables differ it reads the premises above in the design: the ready
register, ``head_valid``, ``slices_in_reset``, the expected-return line, the resolve
tokens, turn and streaming flag, that every slice's enable differs too, and the slices'
raw ``scan_out``. In the next cycle it checks that no queue is pushed and no turn is
held. It also compares the rest of the top's state between the two designs in every
cycle. The script fails on a port mismatch, a broken premise, other state that
differs, a build failure, a seed without its result line, or a run with no cycle out
of reset in which the enables differ and a slice output is present.

``make probe-mutant4`` at commit d479d25, 20 seeds of 500,000 cycles, took 2 min 17 s
(Verilator 5.046, ``-j 2``). Its lines::

    port mismatches 0
    cycles with the clamp enables different 238148, 72002 of them with the top out of reset
    of those out of reset, cycles with a slice output nonzero at the clamps 11764
    premise failures 0, cycles with other top state different 0
    PASS port_compare: no port mismatch in 10000000 cycles
    PASS premises: every premise held in every cycle with the enables different
    PASS exercised: 11764 cycles out of reset with a slice output nonzero at differing clamps

=============================================================  ==========
Figure (20 seeds)                                              Value
=============================================================  ==========
cycles                                                         10,000,000
port mismatches                                                0
cycles with the enables different                              238,148
of those, with the top out of reset (edge ``b`` to ``b+1``)    72,002
with a slice output nonzero at the differing clamps            59,613
of those, with the top out of reset                            11,764
cycles with a return collect register different                16,845
premise failures                                               0
cycles with other top state different                          0
quads accepted                                                 4,003,390
edges with ``rst_n`` low                                       315,381
=============================================================  ==========

Seeds 1 and 20 give the same figures as the earlier uncommitted form of this probe,
which had the same stimulus.

The bad input
-------------

The probe must fail on a change that shows at the ports. ``make probe-mutant4`` first
runs it with the second design carrying ``tests/cases/slice_clamp_enable_stuck.patch``
(slice 5's clamp enable stuck at 0) in place of mutant 4, one seed of 500,000 cycles,
and passes only if the port compare fails. It did (28 s)::

    port mismatches 12
    FAIL port_compare: 12 port mismatches, first: MISMATCH cycle 134601 at the falling edge,
      design/mutant: resolve_data 00000000000000000000000000000000/02000000000000000000c1372c954175
    PASS probe_mutant4_fault: fails on its bad input with 'FAIL port_compare'

The premises fail there too, as they should for a change that is not mutant 4. Note
that random traffic met the stuck clamp at a port only once in 500,000 cycles, where
the design sent an empty pixel beat and the copy a pixel of slice 5. The probe is weak at such rare
timings, and that limits what its zero for mutant 4 adds to the argument.

Per-slice clamp enables stuck at 0
----------------------------------

While the scoreboard accepted either mask for a quad in flight at a clamp, a slice whose
clamp enable was stuck at 0 passed every run. A quad taken at the edge that first
samples ``srt_clamp`` high must now get an all-pass mask, and the power run ends by
raising the clamp at the acceptance of a culled quad once in each slice (commit
1baf722). The bench was built again on a copy of the RTL in which a plusarg holds one
slice's enable at 0, and ``test=power`` was run with each slice stuck. The run passes on the
RTL (35,445 cycles) and fails for every slice:

=====  ======================================================================
Slice  First error of ``test=power``
=====  ======================================================================
0      ``cycle 10776: cull mask of quad 325: expected 00000000, seen ffffffff``
1      ``cycle 12904: cull mask of quad 381: expected 00000000, seen ffffffff``
2      ``cycle 15033: cull mask of quad 437: expected 00000000, seen ffffffff``
3      ``cycle 79: cull mask of quad 45: expected 00000000, seen ffffffff``
4      ``cycle 2216: cull mask of quad 101: expected 00000000, seen ffffffff``
5      ``cycle 4353: cull mask of quad 157: expected 00000000, seen ffffffff``
6      ``cycle 6490: cull mask of quad 213: expected 00000000, seen ffffffff``
7      ``cycle 8646: cull mask of quad 269: expected 00000000, seen ffffffff``
=====  ======================================================================

Commit 1baf722 quotes quad 1418 for slice 2, an error inside the run's new last part.
The run here stops at its first error, quad 437, in an earlier part of the power run
that raises the clamp with quads in flight and that the model's new rule also judges
exactly (slice 3 fails there at cycle 79 in both). Which quad of that earlier part
fails was not traced further. The fault for slice 5 is planted by every full sign-off
(commit 3e5d659).

Sign-off checks
---------------

The sign-off's bench, coverage, mutant and fault checks were run again at commit d479d25,
whose RTL and top bench are those of commit 3e5d659::

    signoff run signoff/oit_top.toml --only bench,coverage,mutants -j 4 --out build/f03_signoff
    signoff run signoff/oit_top.toml --only mutants -j 4 --seed 2 --out build/f03_signoff_seed2
    signoff run signoff/oit_top.toml --only faults -j 4 --out build/f03_faults

========================  ==========  ==================================================
Check                     Time        Result
========================  ==========  ==================================================
bench                     49 s        15 of 15 items
coverage                  49 s        335 of 335 lines, 142 of 142 branches
mutants                   348 s       28 of 30 and 18 of 20, survivors 4, 17, 99, 100
mutants, ``--seed 2``     225 s       29 of 30 and 20 of 20, survivor 14
faults                    124 s       4 of 4
========================  ==========  ==================================================

The first command took 5 min 50 s, the second 3 min 47 s and the third 2 min 5 s. Both
draws gave the figures of run f02's two draws. The fault check caught slice 5's
stuck enable with the power run::

    slice_clamp_enable_stuck pass caught by bench:run/test=power: BENCH FAIL 2 errors in test power,
      after: ERROR cycle 4353: cull mask of quad 157: expected 00000000, seen ffffffff

No mutant check proved a survivor equivalent (``0 others proved equivalent``).

What was not run again
----------------------

- The four-state isolation checks that the earlier probe ran on a plain Yosys mapping
  of the top, with the slices as black boxes, were not run again. That mapping was not
  the flow's netlist, and its results are not recorded here.
- The only netlist simulation is the scan simulation with the shift in reset (section
  Mutant 4 on the netlist below). It runs in ``make verify-scan-top-slices``, which
  ``make verify`` and a full sign-off do not run, and the mutant draw still runs on
  the RTL, where mutant 4 survives.
- The probe ran at SLOTS 5 only.

Mutant 4 on the netlist
-----------------------

After scan insertion a slice's ``scan_out`` carries its chain, and the clamps in the top
are the only thing that holds it at 0 while the slice is clamped (Interface
specification, sections Scan and Power control). The top's scan bench now begins with a
shift in reset. ``rst_n`` and ``srt_clamp`` are held low for two edges, so the clamp
enables hold 1, and then ``scan_en`` is raised with ``rst_n`` still low for the longest
chain plus 64 shifts. Every ``scan_in`` takes its own pseudo-random stream. In every
shift, ports 0 to 31 must read 0, and chains 32 to 35 must return their streams, with
the SDFH inversion at odd lengths as in the existing shift. A top chain is compared only
from the shift at which its first streamed bit arrives, so what the two edges of reset
loaded into its flops is not compared. The existing shift follows unchanged after
``rst_n`` rises.

The slice RTL drives ``scan_out`` at 0, so the phase shows a clamp left open only when
the slices are netlists. Without ``SLICE_NETLIST`` the script prints ``NOT RUN
scan_top_in_reset`` and counts it neither way. The netlists were copied into the build
folder and passed by name::

    SCAN_WORK=build/f03/scan_r02 NETLIST=build/netlists/r02_top/6_final.v \
      CHAINS=build/netlists/r02_top/scan_chains.txt \
      SLICE_NETLIST=build/netlists/r02_slice/6_final.v \
      SLICE_CHAINS=build/netlists/r02_slice/scan_chains.txt scripts/sim_scan.sh top

The release 1.2 run differs in ``NETLIST`` and ``CHAINS`` only (the ECO'd top of
release 1.2), and the bad input runs item ``clamp_fault`` with release 1.1's netlists.
The three ran side by side, each on one thread, with the bench of commit 1eaef32 and a
script that differed from commit a22b0e2 only in its messages for a missing file and in
its time-out (1,200 s then):

======================  ======  ======  ======  ===========  ======  ===========
Top netlist             Chains  Flops   Shifts  Ports not 0  Result  Time
======================  ======  ======  ======  ===========  ======  ===========
release 1.1 (run r02)   36      31,969  972     0            pass    16 min 51 s
release 1.2 (ECO)       36      31,977  972     0            pass    17 min 6 s
release 1.1, bad input  36      31,969  972     30,013       fails   17 min 4 s
======================  ======  ======  ======  ===========  ======  ===========

Release 1.1's slice netlist is in every slice (chains of 907 and 908 flops). The shifts
are those of the phase in reset, and the existing shift adds another 972 in each run.
The top's chains hold 2,929 flops in release 1.1 and 2,937 in release 1.2. The count
of ports not 0 is over 32 ports in 972 shifts (31,104 samples).

Both designs pass. Release 1.2's run gave::

    PASS scan_top: build/netlists/eco_top/6_final.v with build/netlists/eco_top/scan_chains.txt
      and the chains of build/netlists/r02_slice/6_final.v: scan checked: 36 chains of 732 to
      908 flops (31977 in all), 972 shifts at 10 ns
    PASS scan_top_in_reset: reset shift checked: 972 shifts after 2 edges of rst_n low,
      32 slice chains listed, 4 top chains compared, scan_out 0 to 31 not 0 in 0 samples,
      0 of them 1

The bad input is a copy of the prepared top netlist in which the D pin of the central
clamp enable register and of the eight ``g_clamp_enable`` registers is taken from an
added inverter on the QN of ``srt_clamp_q``. The registers then load ``srt_clamp_q``
alone, which is mutant 4's logic. The script fails unless exactly nine registers were
rewired. The run fails at the first shift::

    FAIL scan_clamp_fault_in_reset: ERROR clamped scan_out[0] is x after shift 0 in reset,
      expected 0, reset shift checked: 972 shifts after 2 edges of rst_n low, 32 slice
      chains listed, 4 top chains compared, scan_out 0 to 31 not 0 in 30013 samples,
      1005 of them 1

The slice chains hold unknown values until the streams fill them, so most samples are
unknown. The 1,005 ones are the streams reaching ``scan_out`` in the last 64 shifts.

Each run took close to 17 minutes with the three side by side. The same item with the
earlier bench, which had no shift in reset, took 6 min 26 s alone on release 1.1's
netlists. The check is therefore kept out of ``make verify`` in ``make
verify-scan-top-slices``, which first requires the bad input to fail with ``ERROR
clamped scan_out`` and then runs the design. It fails when a top or slice netlist or
chain file is missing (``FAIL scan_clamp_fault: no slice netlist and chain file:
build/f03/absent/6_final.v, ...``). The target of commit 173120d was run on release
1.2's top with release 1.1's slice. It took 55 min 48 s with no other run of this
record beside it, about 27 minutes for the bad input and 29 for the design::

    make verify-scan-top-slices VERIFY_TOP_NETLIST=build/netlists/eco_top/6_final.v \
      VERIFY_TOP_CHAINS=build/netlists/eco_top/scan_chains.txt \
      VERIFY_SLICE_NETLIST=build/netlists/r02_slice/6_final.v \
      VERIFY_SLICE_CHAINS=build/netlists/r02_slice/scan_chains.txt

    PASS scan_clamp_fault: fails on its bad input with 'ERROR clamped scan_out'
    PASS scan_top_in_reset: reset shift checked: 972 shifts after 2 edges of rst_n low,
      32 slice chains listed, 4 top chains compared, scan_out 0 to 31 not 0 in 0 samples,
      0 of them 1

The bad input on release 1.2's top gave the same first error and the same 30,013
samples, 1,005 of them 1. Run times vary with the load of the machine, which another
long run shared.

Without the slices, the bad input of ``make verify-scan-top`` still fails as it must,
and item ``top`` passes on release 1.2's top in 1 min 44 s, with the top's chains shifted
in reset and the ``NOT RUN`` line for the clamps. That item was run by the script with
``NETLIST`` and ``CHAINS``, since the target's default netlist is not built in this
build folder.

The check is of the netlist and leaves the RTL draw as it was. Mutant 4 still survives
there, since the RTL slices drive ``scan_out`` at 0. Only release 1.1's slice netlist
was used. The bad input was made on release 1.1's top by the script and on release
1.2's by the make target.
