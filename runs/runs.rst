Runs
====

Timing is at SS (0.63 V, 100 C) with 5% OCV, the locked uncertainty, scan flops and clock gates,
from the flow's own reports (``build/LEVEL/STAGE.summary``). Hold at placement is with ideal
clocks and no hold repair. No run has been routed yet, so overflow and DRC counts are not
available. Cell area excludes taps.

=========================  ========  =======  =========  =========  ========  ===========  ======  ===============
Run                        Level     Commit   Stage      WNS (ps)   TNS (ps)  Hold (ps)    DRC     Cell area (um2)
=========================  ========  =======  =========  =========  ========  ===========  ======  ===============
stock adder cells          jsa_tile  (local)  place      -51.7      n/r       n/r          n/r     about 2,700
FAx1 barred                jsa_tile  71998d6  place      -11.8      -11.8     -7.8         n/r     3,497
FAx1 barred                jsa_tile  71998d6  clock      +26.3      0         +2.4         n/r     3,635
first placement            jsa       71998d6  place      -807.3     -14,882   n/r          n/r     6,628
fences and handshakes      jsa       5c68394  place      +32.2      0         +15.0        n/r     6,812
reset-flag tile            jsa_tile  0c54b58  place      +28.0      0         -7.8         n/r     3,504
reset-flag tile            jsa       0c54b58  place      +72.9      0         +22.7        n/r     6,779
=========================  ========  =======  =========  =========  ========  ===========  ======  ===============

n/r: not run at that stage or not recorded. "(local)" is a run of the flow before it was first
committed. The records beside this table describe the runs that decided something:

- ``tile-first-synthesis.rst``: cell counts and the lane count.
- ``tile-placement-full-adder.rst``: the weak full adder and the accumulator loop.
- ``top-placement-closure.rst``: the top from -807 ps to +32 ps.
- ``top-mutants-gated-result.rst``: the mutation run and the gated result register.
- ``coverage.rst``: line and branch coverage of both benches, and the stimulus it added.

Pictures of the placed levels at commit ``0c54b58``: ``jsa_tile_place.png`` and
``jsa_place_small.png`` (made by ``scripts/picture.tcl``).
