Runs
====

Each row is one run of the flow on a committed RTL. The r02 netlist lacked
part of the snapshot window because of an RTL fault (see r03), so r03 and
later runs are the reference. Timing is at the slow corner in ``func`` mode
with 5% derates and 0.22 ns of setup uncertainty, with ideal clocks before the
clock tree and propagated clocks from it on. Hold is at the slow corner, and
before hold repair up to r04. Overflow is the global-route estimate after
detailed placement, or the global route itself from r05 on. Area is
standard-cell area after scan replacement, without the macros.

====  ===============  ======  ===========  ==========  =========  ========  ===  ===================  ============================
Run   Stage reached    LANES   WNS (ns)     TNS (ns)    Hold (ns)  Overflow  DRC  Area (um2)           Record
====  ===============  ======  ===========  ==========  =========  ========  ===  ===================  ============================
r01   synthesis        1,2,4   n/a          n/a         n/a        n/a       n/a  896,897-1,293,776    r01_first_synthesis.rst
r02   global place     2       -1.427       -45.19      -0.536     n/a       n/a  1,149,025            r02_placement.rst
r02   detailed place   2       -0.057       -0.126      -0.536     0         n/a  1,149,025            r02_placement.rst
r03   global place     2       -0.791       -34.85      -0.517     n/a       n/a  1,160,933            r03_placement.rst
r03   detailed place   2       -0.334       -1.695      -0.525     0         n/a  1,160,933            r03_placement.rst
r04   global place     2       -0.719       -43.61      -0.331     n/a       n/a  1,161,267            r04_placement.rst
r04   detailed place   2       -0.278       -1.488      -0.332     0         n/a  1,161,267            r04_placement.rst
r05   clock tree       2       -0.975       -20.30      +0.041     n/a       n/a  n/a                  r05_clock_tree_trial.rst
r05   global route     2       -1.621       -206.9      -0.251     0         n/a  n/a                  r05_clock_tree_trial.rst
r06   detailed place   2       -0.293       -1.485      -0.291     n/a       n/a  1,161,267            r06_designed_tree.rst
r06   clock tree       2       -0.591       -17.99      +0.116     n/a       n/a  n/a                  r06_designed_tree.rst
r07   clock tree       2       -0.521       -13.85      +0.142     n/a       n/a  1,161,686            r07_first_route.rst
r07   global route     2       -1.104       -148.5      +0.069     0         n/a  1,161,686            r07_first_route.rst
r07   sign-off         2       -0.746       -31.24      met        0         n/a  1,161,686            r07_first_route.rst
r08   clock tree       2       -0.574       -18.23      +0.142     n/a       n/a  1,161,686            r08_signoff.rst
r08   global route     2       -1.154       -155.4      +0.071     0         n/a  1,161,686            r08_signoff.rst
r08   sign-off         2       -0.680       -34.12      met        0         0    1,161,686            r08_signoff.rst
r09a  global place     2       -0.511       -10.36      -0.307     n/a       n/a  n/a                  r09_release.rst
r09   global place     2       -0.225       -4.508      -0.510     n/a       n/a  1,167,189            r09_release.rst
r09b  global place     2       -2.557       -90.04      -0.316     n/a       n/a  n/a                  r09_release.rst
r09c  synthesis        2       n/a          n/a         n/a        n/a       n/a  n/a                  r09_release.rst
r09   detailed place   2       +0.008       0           -0.468     0         n/a  1,167,189            r09_release.rst
r09   clock tree       2       +0.001       0           +0.183     n/a       n/a  1,167,189            r09_release.rst
r09   global route     2       n/a          n/a         n/a        1         n/a  1,167,189            r09_release.rst
r09   global route     2       -2.256       -103.6      +0.167     0         n/a  1,167,189            r09_release.rst
r09   ECO              2       -0.239       -0.823      +0.189     0         n/a  1,167,189            r09_release.rst
r09   sign-off         2       -0.239       -0.823      met        0         0    1,167,189            r09_release.rst
r10a  global place     2       -0.393       -10.09      -0.511     n/a       n/a  n/a                  r10_closure.rst
r10b  global place     2       -1.211       -50.13      -0.508     n/a       n/a  n/a                  r10_closure.rst
r10c  global place     2       -0.326       -5.167      -0.515     n/a       n/a  n/a                  r10_closure.rst
r10c  detailed place   2       +0.056       0           -0.461     n/a       n/a  n/a                  r10_closure.rst
r10c  clock tree       2       +0.010       0           +0.139     n/a       n/a  n/a                  r10_closure.rst
r10c  global route     2       n/a          n/a         n/a        107       n/a  n/a                  r10_closure.rst
r10   global place     2       -0.289       -0.289      -0.514     n/a       n/a  1,155,229            r10_closure.rst
r10   detailed place   2       +0.016       0           -0.461     n/a       n/a  1,155,229            r10_closure.rst
r10   clock tree       2       +0.001       0           +0.145     n/a       n/a  1,155,229            r10_closure.rst
r10   global route     2       -0.595       -47.55      +0.141     0         n/a  1,155,229            r10_closure.rst
r10   ECO              2       +0.043       0           +0.060     0         n/a  1,155,229            r10_closure.rst
r10   sign-off         2       +0.044       0           met        0         0    1,155,229            r10_closure.rst
r11   clock tree       2       +0.010       0           +0.107     n/a       n/a  1,155,229            r10_closure.rst
r11   global route     2       -0.566       -49.06      +0.153     0         n/a  1,155,229            r10_closure.rst
r11   ECO              2       +0.050       0           +0.119     0         n/a  1,155,229            r10_closure.rst
r12   global place     2       -0.022       -0.045      -0.505     n/a       n/a  1,154,706            r12_release.rst
r12   detailed place   2       +0.010       0           -0.474     n/a       n/a  1,154,706            r12_release.rst
r12   clock tree       2       +0.003       0           +0.154     n/a       n/a  1,154,706            r12_release.rst
r12   global route     2       -0.670       -58.60      +0.139     0         n/a  1,154,706            r12_release.rst
r12a  ECO              2       -0.115       -0.244      +0.181     0         n/a  1,154,706            r12_release.rst
r12   ECO              2       +0.011       0           +0.181     0         n/a  1,154,706            r12_release.rst
r12   sign-off         2       +0.011       0           met        0         0    1,154,706            r12_release.rst
r13   global place     2       +0.009       0           -0.503     n/a       n/a  1,157,340            r13_power.rst
r13   detailed place   2       +0.033       0           -0.454     n/a       n/a  1,157,340            r13_power.rst
r13   clock tree       2       +0.001       0           +0.132     n/a       n/a  1,157,340            r13_power.rst
r13   global route     2       -0.631       -36.25      +0.138     0         n/a  1,157,340            r13_power.rst
r13   ECO              2       +0.001       0           +0.129     0         n/a  1,157,340            r13_power.rst
r13   sign-off, part   2       +0.001       0           met        0         n/a  1,157,340            r13_power.rst
r14   global place     2       +0.009       0           -0.503     n/a       n/a  1,157,340            r14_release.rst
r14   detailed place   2       +0.033       0           -0.454     n/a       n/a  1,157,340            r14_release.rst
r14   clock tree       2       +0.001       0           +0.132     n/a       n/a  1,157,340            r14_release.rst
r14   global route     2       -0.631       -36.25      +0.138     0         n/a  1,157,340            r14_release.rst
r14   ECO              2       +0.001       0           +0.130     0         n/a  1,157,340            r14_release.rst
r14   sign-off         2       +0.001       0           met        0         0    1,157,340            r14_release.rst
r15   global place     2       +0.009       0           -0.503     n/a       n/a  1,157,340            r15_release.rst
r15   detailed place   2       +0.033       0           -0.454     n/a       n/a  1,157,340            r15_release.rst
r15   clock tree       2       -0.002       -0.002      +0.132     n/a       n/a  1,157,340            r15_release.rst
r15   global route     2       -0.631       -35.83      +0.145     0         n/a  1,157,340            r15_release.rst
r15a  ECO              2       -0.017       -0.017      +0.120     0         n/a  1,157,340            r15_release.rst
r15   ECO              2       +0.039       0           +0.120     0         n/a  1,157,340            r15_release.rst
r15   sign-off         2       +0.039       0           met        0         0    1,157,340            r15_release.rst
r16   global place     2       -0.027       -0.042      -0.518     n/a       n/a  1,164,462            r16_release.rst
r16   detailed place   2       +0.016       0           -0.473     n/a       n/a  1,164,462            r16_release.rst
r16   clock tree       2       +0.001       0           +0.149     n/a       n/a  1,164,462            r16_release.rst
r16   global route     2       -0.604       -41.37      +0.162     0         n/a  1,164,462            r16_release.rst
r16a  ECO              2       -0.008       -0.008      +0.172     0         n/a  1,164,462            r16_release.rst
r16a  sign-off, part   2       -0.008       -0.008      met        0         n/a  1,164,462            r16_release.rst
r16   ECO              2       +0.002       0           +0.172     0         n/a  1,164,462            r16_release.rst
r16   sign-off         2       +0.0023      0           met        0         0    1,164,462            r16_release.rst
r17   global place     2       -0.219       -0.224      -0.530     n/a       n/a  1,210,276            r17_release.rst
r17   detailed place   2       +0.008       0           -0.488     n/a       n/a  1,210,276            r17_release.rst
r17   clock tree       2       +0.010       0           +0.160     n/a       n/a  1,210,276            r17_release.rst
r17   global route     2       -0.623       -53.90      +0.177     0         n/a  1,210,276            r17_release.rst
r17   ECO              2       +0.078       0           +0.177     0         n/a  1,210,276            r17_release.rst
r17   sign-off         2       +0.078       0           met        0         0    1,210,276            r17_release.rst
r18a  global place     2       +0.035       0           -0.527     n/a       n/a  1,211,206            r18_release.rst
r18a  detailed place   2       -0.085       -0.085      -0.486     n/a       n/a  1,211,206            r18_release.rst
r18a  clock tree       2       +0.002       0           +0.157     n/a       n/a  1,211,206            r18_release.rst
r18a  global route     2       -0.619       -74.16      +0.207     0         n/a  1,211,206            r18_release.rst
r18a  ECO              2       -0.055       -0.055      +0.137     0         n/a  1,211,206            r18_release.rst
r18   global place     2       -0.331       -2.831      -0.522     n/a       n/a  1,212,224            r18_release.rst
r18   detailed place   2       +0.039       0           -0.483     n/a       n/a  1,212,224            r18_release.rst
r18   clock tree       2       +0.003       0           +0.171     n/a       n/a  1,212,224            r18_release.rst
r18   global route     2       -0.631       -55.10      +0.186     0         n/a  1,212,224            r18_release.rst
r18   ECO              2       +0.049       0           +0.171     0         n/a  1,212,224            r18_release.rst
r18   sign-off         2       +0.049       0           met        0         0    1,212,224            r18_release.rst
====  ===============  ======  ===========  ==========  =========  ========  ===  ===================  ============================

r09a placed the RTL with only the MAC change (db31a4e) on the r08 scripts.
r09b and r09c are synthesis trials on that RTL: Booth multipliers, and
wrapped arithmetic operators, which ABC aborted on whole modules. The first
r09 global route stopped on one overflowed gcell. DRC is not run before
routing. The sign-off rows take timing from the
sign-off command's own extraction; hold there is met in both modes at every
corner.

r10a is commit 73367d4 (four 6-bit slices), r10b a working copy with
unsigned slices that was not committed, and r10c commit 3679fd5 (carry-save
partial stage, matrix channels fully blocked), whose global routes overflowed
at the channel mouths and were stopped. r10 is commit 83ec937, built at 6
threads from the floorplan on.

Releases
--------

=======  ========  =======  ==================================================
Release  Commit    Run      Sign-off
=======  ========  =======  ==================================================
1.0      a2f14bc   r09      ``SIGNOFF OPEN``, setup at slow -0.239 ns
1.1      f1c2486   r12      ``SIGNOFF PASS``, whole run with ``--record`` and
                            ``signoff run --release``
1.2      c5e4f32   r14      ``SIGNOFF PASS``, whole run with ``--record`` and
                            ``signoff run --release``, from an empty build
                            folder
1.3      2a3c4c2   r15      ``SIGNOFF PASS``, whole run with ``--record`` and
                            ``signoff run --release``, from an empty build
                            folder
1.4      09b7c6c   r16      ``SIGNOFF PASS``, whole run with ``--record``;
                            ``check-power`` misses the full-load target
1.5      0d12b2c   r17      ``SIGNOFF PASS``, whole run with ``--record`` and
                            ``signoff run --release``, from an empty build
                            folder; ``check-utilization`` misses by 0.50
                            point
1.6      68ff605   r18      ``SIGNOFF PASS``, whole run with ``--record``,
                            from an empty build folder; ``check-utilization``
                            misses by 0.56 point
=======  ========  =======  ==================================================

Releases are named by commit. r10 on 83ec937 closed setup but is not a
release: its whole run ends ``SIGNOFF FAIL`` on the clock slew at 10 register
clock pins, and it misses the block's insertion delay and skew limits. r11
(d6a36f4) meets those two, and was judged only for timing, electrical and
clocks (see r10_closure.rst). r12a is the r12 build with one ECO round
(e48bfa5), and r12 adds the second round (f1c2486). r13 is a build of the flow inputs of 9a897a1
(padding below the gates, and the engine's control registers behind a gate);
its sign-off run left out DRC and the bench checks, and its electrical check
fails on one SRAM read enable, so it is not a release. r14 is r13 with a
buffer at that read enable, built and signed off from an empty build folder
in a fresh clone of c5e4f32. r15a is the build of 575af0a, whose second ECO round ended at
-0.017 ns and whose sign-off run was stopped; r15b, the build of 05a6539
with a margin in that round, was stopped in its flow; r15 adds a third ECO
round (2a3c4c2). r16a is the build of 1387c10 (the RTL changes of design
review rows R26 to R32), whose third ECO round ended at -0.008 ns; its
sign-off run failed on that path alone and was stopped in DRC. r16 is the
same build with the third round of 09b7c6c, which swaps weak buffers on the
paths within its margin, and everything after it run again. r17 is the build of 0d12b2c (the read-once u step of
design review R33 and the shared ties) from an empty build folder in a fresh
clone.
r18a is the build of 731ac89 from an empty build folder in a fresh clone. Its
third ECO round ended at -0.055 ns, the miss that sign-off reads on that
commit, and it was not signed off here. r18 is the build of 68ff605 (the
bank indexes of the operand select registered a stage ahead) in the same
way.
