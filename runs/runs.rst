Runs
====

Timing is at SS (0.63 V, 100 C) with 5% OCV, the locked uncertainty, scan flops and clock gates,
from the flow's own reports (``build/LEVEL/STAGE.summary``). Hold at placement is with ideal
clocks and no hold repair. Routed rows are after extraction in the flow's own session; the
sign-off command's figures are in ``signoff.csv`` and the records. DRC is the router's marker
count. Cell area excludes taps and fill.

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
routed tile                jsa_tile  3212f9b  final      +16.7      0         +10.0        0       3,805
trunk, taps in tree        jsa       70ec9dd  final      +1.2       0         +10.0        0       7,212
trunk, east stage          jsa       c864de3  final      +13.7      0         +10.0        0       6,905
trunk, groups balanced     jsa       f22898e  final      +7.4       0         +10.1        0       7,195
ECO, taps kept             jsa       6bd306c  final      +4.5       0         +10.0        n/r     n/r
inputs padded              jsa       b93973a  final      +0.4       0         +10.0        0       7,160
groups by nearest cell     jsa       efbd7b1  final      +3.2       0         +10.2        0       7,223
three lanes                jsa_tile  c728557  place      -34.3      -208.8    +6.5         n/r     5,497
three lanes                jsa_tile  c728557  clock      +18.0      0         +5.0         n/r     5,703
three lanes                jsa_tile  c728557  groute     +10.8      0         +11.1        n/r     5,736
three lanes                jsa_tile  c728557  final      +14.1      0         +12.2        0       5,770
three lanes, stock clock   jsa       c728557  clock      -397.1     -17,546   +4.0         n/r     6,971
three lanes, stock clock   jsa       c728557  groute     -264.2     -9,044    +7.1         n/r     7,323
SLVT trunk                 jsa       (local)  groute     -222.5     -4,761    +8.0         n/r     7,291
register roots, scan_en    jsa       (local)  clock      +22.2      0         +9.9         n/r     6,611
register roots, scan_en    jsa       (local)  groute     +24.1      0         +7.7         n/r     7,026
register roots, scan_en    jsa       (local)  final      +24.8      0         +10.0        0       7,069
register port, port bufs   jsa       6ab5323  place      -22.3      -43.2     +22.6        n/r     6,934
register port, port bufs   jsa       6ab5323  clock      +13.4      0         +1.0         n/r     6,737
register port, port bufs   jsa       6ab5323  groute     -0.0       -0.0      +5.7         n/r     7,171
register port, port bufs   jsa       6ab5323  final      +15.9      0         +10.1        0       7,176
lane 2 select removed      jsa_tile  d5ac4c9  final      +26.9      0         +11.1        0       5,640
lane 2 select removed      jsa       d5ac4c9  final      +1.4       0         +10.0        0       7,248
gate nets, default width   jsa       669c103  place      +0.4       0         +25.9        n/r     6,957
gate nets, default width   jsa       669c103  clock      -14.0      -116.8    +1.2         n/r     6,751
gate nets, default width   jsa       669c103  groute     +2.1       0         +5.3         n/r     6,944
gate nets, default width   jsa       669c103  final      +36.2      0         +10.0        0       7,028
M6 straps every 2.7 um     jsa       2b6340f  place      +20.2      0         +26.9        n/r     6,954
M6 straps every 2.7 um     jsa       2b6340f  clock      +4.2       0         +9.9         n/r     6,840
M6 straps every 2.7 um     jsa       2b6340f  groute     -34.8      -34.8     -0.7         n/r     7,695
M6 straps every 2.7 um     jsa       2b6340f  final      +44.7      0         +10.0        0       7,719
clock by latest flop       jsa       44b07eb  clock      +10.5      0         +10.0        n/r     6,811
clock by latest flop       jsa       44b07eb  groute     -10.3      -12.9     -15.4        n/r     7,169
clock by latest flop       jsa       44b07eb  final      +42.9      0         +10.0        0       7,252
=========================  ========  =======  =========  =========  ========  ===========  ======  ===============

n/r: not run at that stage or not recorded. "(local)" is a run of the flow before it was first
committed. The records beside this table describe the runs that decided something:

- ``tile-first-synthesis.rst``: cell counts and the lane count.
- ``tile-placement-full-adder.rst``: the weak full adder and the accumulator loop.
- ``top-placement-closure.rst``: the top from -807 ps to +32 ps.
- ``top-mutants-gated-result.rst``: the mutation run and the gated result register.
- ``coverage.rst``: line and branch coverage of both benches, and the stimulus it added.
- ``tile-route-signoff.rst``: the routed tile and its whole sign-off run.
- ``top-clock-trunk.rst``: the top's clock trunk and the balancing of its groups.
- ``top-signoff.rst``: the whole sign-off runs of the top and the ECO they called for.
- ``own-checks.rst``: the project's own checks, their first results and the later layouts.
- ``make-signoff.rst``: ``make signoff`` from a clean checkout, both levels and the own checks.
- ``three-lane-layouts.rst``: the three-lane tile and top, their clock latency and sign-off.
- ``make-signoff-three-lanes.rst``: ``make signoff`` from a clean checkout at three lanes.
- ``make-signoff-denser-grid.rst``: the top's M6 straps every 2.7 um, the static drop and the
  ``make signoff`` run that judged it; CI in two lanes.
- ``top-mutants-patience.rst``: the mutants' proofs, the patience tried at both levels and the
  own proof of mutant 2.
- ``release-1.0.rst``: the release run of ``f947f72``, its verdicts, figures and open item.
- ``clock-latency.rst``: the cause of release 1.0's clock latency, traced stage by stage, and
  the six attempts that won it back.
- ``release-1.1.rst``: the release run of ``7a5e38d``, its verdicts and the clock figures of
  both releases.
- ``power-release-1.1.rst``: where release 1.1's power and scan padding go, the tile measured
  in the top's workload and on its bench.
- ``power-attempts.rst``: the tile and top attempts after release 1.1, each with its power, area
  and timing.

"(local)" rows of the three-lane top ran in a work tree of commit ``c728557`` with the clock and
constraint changes that commits ``f444cb2`` and ``a358a10`` then made.

Pictures of the placed two-lane levels at commit ``0c54b58``: ``jsa_tile_place.png`` and
``jsa_place_small.png``. The routed three-lane tile built from commit ``d8bd54e``:
``jsa_tile_route.png``. The routed three-lane top built from commit ``2b6340f`` (the layout of the
run in ``make-signoff-denser-grid.rst``): ``jsa_route.png`` and ``jsa_route_small.png``, with its
power grid hidden and the clock trunk and gate nets in green. The routed tile and top of the record
runs of ``98d835b``: ``jsa_tile_route_98d835b.png``, ``jsa_route_98d835b.png`` and
``jsa_route_small_98d835b.png``. All are made by ``scripts/picture.tcl``.
