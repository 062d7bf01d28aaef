=========================================
014 SRAM clock gating, first whole build
=========================================

1 Purpose
=========

The first build of release 1.1, in which every SRAM is clocked through a
clock gate enabled by its chip enable (Dandenong-L2MC implementation plan,
sections 8.1 and 8.2). The partitions, the top and B0 were built in the
working checkout from commit ``cbecb50`` on, and ``make -j2 signoff`` was
run on that build at commit ``44ee597``. The run decided three changes: root
buffers that restore the update partition's clock latency, the B0 lane ECO's
handling of scan-in pins, and placement check tests that no longer carry
release 1.0's cell counts.

2 Clock tree and port latency
=============================

The gates leave the clock net before the tree is built and are tapped
after it, one gate delay ahead of their SRAMs, in place of release 1.0's
SRAM clock buffers. The lane's tree came out as before. The update
partition's came out one level shorter (path depth 4 to 5 against 5 to 6),
so its registers moved 43 ps earlier at SS:

===============  ==========================  ==========================  =========================
Level            Release 1.0, SS / FF        First build, SS / FF        With root buffer, SS
===============  ==========================  ==========================  =========================
``l2mc_lane``    332.0 / 178.5 ps            337.5 / 179.6 ps            337.6 ps (none added)
``l2mc_update``  282.9 / 151.0 ps            239.8 / 124.9 ps            284.8 ps (one BUFx2)
===============  ==========================  ==========================  =========================

The table gives the mean register clock latency after the tree. Without
the root buffer, ``make port-latency-l2mc_update`` read every port of the
update partition 20 to 52 ps early (``cmd_ready`` -51.7 ps at SS), which
would have moved every arc of its timing views, and the broadcast into the
lanes with them. The tree step now buffers the root until the mean at SS
is within 3 ps of release 1.0's (``CLOCK_LATENCY_TARGET`` in each
partition's ``config.mk``). After it, the report reads as below (mean shift
of each port's registers against release 1.0, SS / FF).

::

  l2mc_lane    req_data  +3.0 / -12.2 ps   res_data +7.4 / +5.2 ps   upd_data +7.1 / +7.8 ps
               evt_*     +10.7 / +7.7 ps   req_cleared +14.1 / -1.4 ps
  l2mc_update  upd_data  +5.7 / -0.8 ps    cmd_data +14.2 / -1.4 ps  cmd_ready -6.6 / -11.8 ps
  PORT LATENCY PASS (each port's mean within 14.5 ps), both partitions

Single registers moved up to 28.5 ps (``cmd_data``, SS), because the
rebuilt tree groups the leaves differently. The top and the flat timing
were therefore signed off again on the new views (design review P2).

3 Timing
========

The flow's route ECO of the top read -11.0 ps of setup at SS on the router's
extraction after three rounds (release 1.0: +2.2 ps), and +2.33 ps on
OpenROAD's extraction, which sign-off uses. Sign-off's figures:

===============  ====================  ====================  =========================================
Level            Setup at SS           Hold at FF            Worst setup path
===============  ====================  ====================  =========================================
``l2mc_lane``    +4.6 ps (1.0: +14.5)  +7.9 ps (1.0: +6.5)   ``upd_data`` into the slot hold register
``l2mc_update``  +17.0 ps (+27.3)      +12.1 ps (+12.6)
``l2mc``         +2.33 ps (+0.7)       +3.64 ps (+1.9)
===============  ====================  ====================  =========================================

The group-mask gates' enables, decoded from the registered hit, keep
127.4 to 181.7 ps of setup at SS in sign-off's timing, after the gate's
81.3 ps of setup time, and the other gates' enables 380 ps or more. Flat
timing read +2.3 ps of setup and +3.6 ps of hold, with the B0 reserve at
297.6 ps (merge stage) and 246.7 ps (status read).

4 Power
=======

Sign-off's power check on the bench's workload, typical corner, in mW. The
SRAM figures rest on the abstract views and the stated powers, and are
estimates.

===============  =======  ============  ======  =======  ==========  =========  =====
Level            Total    SRAM clock    Stated  SRAM     Clock tree  Registers  Logic
                          energy                leakage
===============  =======  ============  ======  =======  ==========  =========  =====
``l2mc_lane``    61.2     38.8          12.8    1.5      2.3         4.0        1.7
  release 1.1    46.2     23.9          12.8    1.5      2.3         3.9        1.6
``l2mc_update``  24.2     16.2          6.1     0.6      0.7         0.6        0.04
  release 1.1    8.3      0.4           6.1     0.6      0.5         0.6        0.03
``l2mc``         275.7
  release 1.1    199.8
===============  =======  ============  ======  =======  ==========  =========  =====

Each SRAM's figure follows its enable duty, as the plan's estimate gave it
(group mask 0.41 to 0.85 mW, VLAN 1.65 and 1.83 mW, IP and MAC about
3.27 mW each). The twelve clock gates of a lane draw about 0.15 mW.

5 B0
====

The lane's B0 ECO took the same two spares as before, but on the gated
lane the ``use_group`` flop's buffer also drives the scan input of
``u_merge.merge_base[31]``. Moving the buffer onto the new NAND2 put the
gate into chain 1, which then ran 1,203 flops from the spare:

::

  placement_checks: FAIL  l2mc_lane    b0   scan       5253 registers (62 spare), 1423 off the chains,
                                                       2 chains of 2627/1203 flops, 0 scan enable faults
  SCAN FLUSH FAIL: 3086 bits wrong

Sign-off's B0 lane run passed, since the command does not trace chains.
The ECO now moves such scan-in pins back onto the flop's output, which is a
wire change only, and ``placement-checks-b0``, ``scan-flush-b0``,
``equivalence-b0-l2mc_lane`` and ``layer-compare`` pass (commit
``7437c28``).

The placement check tests (``make test-layout-checks``) had asserted the
cell counts of release 1.0's lane (541 spares, 1,017 tied inputs) and
failed on the new lane. They now take those counts from a first run of the
check on the unchanged lane (commit ``b2e5483``).

6 Not run
=========

The record fields of every level failed, because ``runs/signoff.csv``
still held release 1.0's figures (power and the top's cell area). The tops'
``levels`` check failed on the partitions' verdicts for that reason alone.
Both are judged again in the release run with ``--record``
(``runs/015_release.rst``).
