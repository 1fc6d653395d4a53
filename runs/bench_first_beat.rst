Bench of the first-beat rule
============================

The interface's Streams section lets the engine take the first beat of a tile only while CTRL.RUN is 1 and the engine
is idle. Once a tile's last beat is taken, ``s_axis_tready`` must stay low until the engine is idle again after pass
4's drain. Release 1.4 breaks this after a tile that ends early. Its input stage admits a first beat on RUN and the
sequencer's idle alone, and idle falls only two cycles after a tile's first push. Idle does not fall at all while a
full output buffer holds the enable low. So the beat that follows a tile of one, two or three beats is taken as the
first beat of the next tile, and that tile's beats fill the input FIFO while the short tile runs. The output data stay
right, but the next tile runs out of turn. It is taken even when software has cleared RUN in the meantime, and BUSY
reads 1 and PIXEL_CEILING writes are refused at a point where the engine should be idle. ``eco/first_beat/rtl.patch``
also requires that no beat be held in the input FIFO or being pushed.

The bench change is ``eco/first_beat/bench.patch``, which applies after ``eco/clamped/rtl.patch``,
``eco/clamped/bench.patch`` and ``eco/first_beat/rtl.patch``. It adds the run ``first_beat`` to the design
description's probe runs, which ``make sim-collisions-uakari_pre_1_5`` runs in CI, although the run needs no probe.
It stood first among the sign-off runs, and sign-off's design check then failed with ``bench/runs: 13 runs (at most
12)``, so sign-off's bench, coverage, mutants and gate-level runs do not include it. As a probe run on the fixed
copy it passes with the other four::

    uakari_pre test=first_beat: PASS in 3.1 s (BENCH PASS)
    uakari_pre: 0 failed, 20.8 s of runs

The checks follow the interface's Streams section, its framing table and the register table. We read the RTL only
to explain why a held output tail of five beats keeps the engine busy (see below).

What it tests
-------------

The short tiles are made by the bench from the first one, two or three beats of ``textured``, ended by ``tlast``. The
bench's reference gives the output of the tile padded with zeros, with DONE, LOG_ERR, DARK and CONTRAST, and FRAME_ERR
comes from the early ``tlast``. Each tile is offered from the cycle after the last beat of the one before it. As in
every run, the sink checks each output beat against the reference or the model's case.

A monitor on the stream ports watches every tile whose output the sink takes as it comes. From the cycle after the
tile's last beat, it fails on any cycle with ``s_axis_tready`` high until the sink has taken the tile's last output
beat. Pass 4's drain delivers that beat, so the engine cannot be idle before it leaves. The monitor also fails on a
first beat taken while RUN is cleared, and it counts every beat taken in that state.

==============  =====================================================================================================
Part            Checks
==============  =====================================================================================================
Chain           textured_1, textured_1, textured_2 and disk, back to back with RUN set. ``s_axis_tready`` is checked
                after each short tile, then disk's output, STATUS, TILE_EXP and TILE_COUNT
RUN cleared     textured_2 with half_dark behind it. A CTRL write clears RUN and completes in textured_2's pass 1.
                Once the short tile's 2,304 output beats have left, one STATUS read must show the tile's bits with
                BUSY 0, and TILE_COUNT must read 5. PIXEL_CEILING is written to 0x7FFF without PSLVERR, read back and
                written back to 0xFFFF. No beat may be taken in the next 2,000 cycles, although half_dark is offered
                throughout. When RUN is set, half_dark must be taken, and it is checked
Held tail       textured, with the sink holding its last beats. The sink starts with eight beats held and gives back
                one at a time, reading STATUS after each, until BUSY reads 0. textured_3 and textured are then offered.
                textured_3 must be taken while the tail is held, and ``s_axis_tready`` is checked after it. The tail
                is released 500 cycles later
End of run      FRAME_ERRORS reads 5, 16,393 beats were taken in, and 20,736 beats with 9 ``tlast`` came out
==============  =====================================================================================================

Runs
----

Each copy was made by hand in the order of release 1.5's chain (``eco/release_1_5.mk``), with ``patch -p1 --forward
--batch --fuzz=0``. Release 1.4 takes both clamped patches and the bench patch. The fixed copy also takes
``eco/first_beat/rtl.patch`` before the bench patch. ``scripts/copy_design.py`` wrote each copy's description. Every
copy was run with ``tb/bench.py verilator uakari_pre --design COPY/uakari_pre.json``: first ``--only
test=first_beat``, then every run, and then ``--probe``. The bench patch applies with fuzz 0 to both chains, and each
tree built from the patches is identical to the copy that was run.

Release 1.4 with the bench patch:

::

    uakari_pre test=first_beat: FAIL in 4.8 s (last line: BENCH FAIL)
    ERROR 132859.390 ns: s_axis_tready high 1 cycles after the last beat of tile 0 (textured_1), with 0 of its output beats out
    ERROR 132860.300 ns: s_axis_tready high 1 cycles after the last beat of tile 1 (textured_1), with 0 of its output beats out
    ERROR 191559.850 ns: s_axis_tready high 1 cycles after the last beat of tile 4 (textured_2), with 0 of its output beats out
    ERROR 206206.700 ns: STATUS once the two-beat tile's output has left with RUN cleared: register 008 reads 0000016d, expected 0000006d (mask ffffffff)
    ERROR 206326.700 ns: APB write of 00007fff to 024: PSLVERR
    ERROR 208266.540 ns: 2312 beats taken with RUN cleared after the two-beat tile
    idle with the last 4 output beats of textured held
    ERROR 236840.540 ns: s_axis_tready high 1 cycles after the last beat of tile 7 (textured_3), with 0 of its output beats out
    tile 0 (textured_1): the next tile's first beat -16036 cycles after its last output beat
    tile 1 (textured_1): the next tile's first beat -32081 cycles after its last output beat
    tile 2 (textured_2): the next tile's first beat 12 cycles after its last output beat
    tile 7 (textured_3): the next tile's first beat -16369 cycles after its last output beat
    BENCH FAIL

The three first beats of the chain were taken in consecutive cycles. textured_2's successor was on time only
because textured_2 had itself been taken early. The source's older check also fired after each early admission
(``beat 0 of tile 1 taken before tile 0 had given any output``). Each of the three parts has failing lines of its
own.

The fixed copy:

::

    uakari_pre test=first_beat: PASS in 4.7 s (BENCH PASS)
    idle with the last 4 output beats of textured held
    tile 0 (textured_1): the next tile's first beat 12 cycles after its last output beat
    tile 1 (textured_1): the next tile's first beat 12 cycles after its last output beat
    tile 2 (textured_2): the next tile's first beat 12 cycles after its last output beat
    tile 7 (textured_3): the next tile's first beat 12 cycles after its last output beat
    16393 beats in, 20736 beats out checked, 295547 cycles
    BENCH PASS

==================  =========================  ==========
Runs                Release 1.4, bench patch   Fixed copy
==================  =========================  ==========
first_beat          FAIL                       PASS
12 sign-off runs    PASS                       PASS
4 other probe runs  PASS                       PASS
==================  =========================  ==========

Every run on the fixed copy, with first_beat still among the sign-off runs (the runs are the same since it moved):

::

    uakari_pre test=workload: PASS in 3.3 s (BENCH PASS)
    uakari_pre test=stalls: PASS in 3.4 s (BENCH PASS)
    uakari_pre test=numbers: PASS in 11.5 s (BENCH PASS)
    uakari_pre test=framing: PASS in 4.1 s (BENCH PASS)
    uakari_pre test=apb: PASS in 7.8 s (BENCH PASS)
    uakari_pre test=core_reset: PASS in 4.8 s (BENCH PASS)
    uakari_pre test=apb_reset: PASS in 3.9 s (BENCH PASS)
    uakari_pre test=random_start: PASS in 2.8 s (BENCH PASS)
    uakari_pre test=clamp_reset: PASS in 4.1 s (BENCH PASS)
    uakari_pre test=dark_stalls: PASS in 3.8 s (BENCH PASS)
    uakari_pre test=contrast: PASS in 10.7 s (BENCH PASS)
    uakari_pre test=contrast_reset: PASS in 9.0 s (BENCH PASS)
    uakari_pre test=first_beat: PASS in 3.7 s (BENCH PASS)
    uakari_pre test=status_collision: PASS in 8.7 s (BENCH PASS)
    uakari_pre test=clamp_collision: PASS in 3.6 s (BENCH PASS)
    uakari_pre test=contrast_collision: PASS in 5.1 s (BENCH PASS)
    uakari_pre test=clamped_collision: PASS in 5.8 s (BENCH PASS)
    uakari_pre: 0 failed, 96.1 s of runs
    uakari_pre test=status_collision: PASS in 8.7 s (BENCH PASS)
    uakari_pre test=clamp_collision: PASS in 3.8 s (BENCH PASS)
    uakari_pre test=contrast_collision: PASS in 6.9 s (BENCH PASS)
    uakari_pre test=clamped_collision: PASS in 6.8 s (BENCH PASS)
    uakari_pre: 0 failed, 26.3 s of runs

On release 1.4 every other run passes, the probe runs included. The fix changes no other run's result.
``bench.py --only test=random_start --random-start 7`` passes on the fixed copy as well, from a random initial state.

Run time
--------

first_beat simulates 295,547 cycles. About 146,000 of them load the table through APB before the first tile, and the
nine tiles take the rest. On the fixed copy the run took 3.7 to 5.0 s in three runs, on a machine with a load average
of 11 to 13. Under the same load the 12 earlier sign-off runs took 63.1 s when run one after another, so the new run
adds about 8%. Scaled to the quieter machine of ``runs/bench_clamped.rst``, where those runs took 30.8 s, that is
about 2.5 s. The description's guide of 30 s was already exceeded before this run. The final simulator builds took
1,149 and 1,176 s on two threads each, side by side, and the broken copy's build took 509 s on four threads.

What failed and what is not checked
-----------------------------------

On release 1.4 the first beat is taken while RUN is still set, so its RUN check never fires there. We saw that check
fail on a copy of the fixed RTL whose admission term leaves out RUN. Its first_beat run fails with ``first beat of
tile 5 taken with RUN cleared`` and ``2311 beats taken with RUN cleared after the two-beat tile``, along with the BUSY
and PSLVERR lines above. That copy is not part of the repository.

* The ports show idle only through the tile's output. The monitor treats the last output beat as the earliest point
  of idle, as the interface's Registers section does when it lets BUSY fall first only while the sink holds the last
  beats. The fixed copy reads idle 12 cycles after that beat leaves, so a design that raised ``s_axis_tready`` up to
  12 cycles early, before its drain ends, would pass. BUSY gives idle only to within one access (about 100 ``clk``
  cycles), and the run does not use the probe.
* The held-tail part rests on the output buffer's depth, which the interface does not give. With five beats held the
  engine stays busy, because the enable drops in pass 4's drain while the buffer lacks space and the drain cannot end.
  With four held it reads idle. In an exploratory run on release 1.4, only the hold of four admitted the next tile
  early; holds of three, two and one did not. The sink searches down from eight beats and stops at the deepest hold at
  which the engine reads idle, so a fault that shows only at a shallower hold would be missed.
* The short tiles run with both streams free. The run does not cover stalls around a short tile, a core or APB reset
  between its last beat and idle, or a late ``tlast``, where ``s_axis_tready`` stays high while beats are dropped.
* The monitor is on in first_beat only. The other runs keep the source's weaker check that no beat is taken before
  the previous tile's first output beat.
* The four-state simulator, sign-off's checks (bench, coverage, mutants) and gate-level runs were not run on the
  copies.
