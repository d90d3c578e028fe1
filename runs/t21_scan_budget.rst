t21: the scan ports' budget in the top's flow, trials to the tree stage
=======================================================================

Run t21 tries the fix for run t20's one sign-off miss (setup -2.2 ps at SS in ``func``
and ``slices_off``, ``scan_in[0]`` into slice 0), which the top's flow never saw because
its constraints gave the scan ports the shift period. Both trials ran ``make
oit_top-base-cts`` in a clone of its own, over a copy of run t20's slice results (the
slice's stages were current and did not run), at the pinned 8 threads, from the top's
synthesis to the tree stage. A change to the top's constraints reruns every top stage,
so neither trial could be carried to sign-off in the session that ran it.

Trial a (commit 612262f): ``scan_in`` and ``scan_out`` keep their 889 ps functional
budgets in the flow, only ``scan_en`` keeps the shift period. Placement's repair then
inserted 426 buffers in 245 nets (407 in 237 in run t20); the slice feeds came within
-2.8 to +4.2 ps of their wanted arrival. The tree stage's timing repair started at
-118.4 ps on ``scan_out[15]`` (53 endpoints) and stopped at once: ``[ERROR ODB-0372]
Attempt to disconnect iterm g_clamp[3].u_clamp/g_bit[161].u_iso/u_and/A of dont_touch
net raw_scan_out[15]``. The slices' output nets in front of their clamps are kept from
repair on purpose (a buffer there would be powered while its input floats with the slice
off), so the flow cannot repair a
``scan_out`` path there; sign-off passes those outputs at 889 ps in run t20 (worst output
setup +30.6 ps, on another port). Why the flow reads -118.4 ps where sign-off passes was
not traced.

Trial b (commit 2852472): only ``scan_in`` takes its functional budget;
``scan_en`` and ``scan_out`` keep the shift period in the flow. Placement's
repair inserted 404 buffers in 237 nets; slice 4's feed came 0.7 ps early at the tree
stage. The tree stage's timing repair, now with ``scan_in`` at 889 ps, started at
-72.3 ps on 63 endpoints (the worst a resolve queue register) and ended at +0.081 ps
with no endpoint short, then inserted 473 hold buffers (487 in run t20), with no error.
The trial stopped there. Whether the top now meets ``scan_in[0]`` into slice 0 at
sign-off is not known until a run goes on through routing, the ECO and sign-off.

