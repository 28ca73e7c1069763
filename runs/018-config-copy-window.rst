Run 018: the configuration copy's window
========================================

The pair's survivor 106 (``config_toggle_seen_q`` stuck at 0 in ``u_east``'s ring unit) was left open by run 017: a port can
see it, because a first R word accepted in the two to three core_clk cycles after a write turns the configuration toggle from
high to low takes the new configuration instead of the old one, but the specification stated only the latest time of a write's
arrival (5 ns), so no run offered a first R word there.

The interface specification now states the window (section Register ring). Edge W is the ring_clk rising edge at which a
register takes a write. A first R word accepted at one of the first three core_clk rising edges after W gets the previous
value, one at the fifth or a later edge the new one, and one at the fourth either. Both benches have a new run,
``copy_window``: four rounds in each instance, each a NOISE_WEIGHT write followed by the packet's first R word at edge 2
(rounds 1 and 2) or 3 (rounds 3 and 4), which must keep the case's weight, then a write back to the case's weight with the first
R word at edge 5, which must take it. Five writes a round turn the toggle the other way in each round. The bench checks that
the first R word was taken in the slot it aimed at.

Mutants made by hand
--------------------

In scratch copies of the RTL that were not kept, with the benches of commit 8b45bd7:

.. list-table::
   :header-rows: 1

   * - Bench
     - Mutant
     - Result
   * - pair
     - ``u_east`` only: ``config_toggle_seen_q`` stuck at 0 in ``config_capture`` (survivor 106)
     - ``copy_window`` fails: east's packet with its first R word at edge 2 in the second round carries the new weight; the
       pair's six other runs pass
   * - macro
     - ``config_toggle_seen_q`` stuck at 0 in ``config_capture``
     - ``copy_window`` fails in the second round (edge 2)
   * - macro
     - two more flops between the synchronizer and ``config_capture`` (the copy two cycles late)
     - ``copy_window`` fails in the first round: the packet with its first R word at edge 5 keeps the previous weight

Sign-off's function checks
--------------------------

On commit 8b45bd7, each level in a folder of its own, side by side with each other and with a DRC run of run 016::

    signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants,gatesim -j 4 -v --out build/signoff/fn_mdet
    signoff run signoff/mdet_pair.toml --only lock,design,bench,coverage,mutants,gatesim -j 4 -v --out build/signoff/fn_pair

Both end in SIGNOFF PARTIAL with all six checks passed (1,340 s and 1,097 s). Excerpt of the pair's::

    PASS  bench        11 of 11 items passed, 282 s
            pass run/test=copy_window: BENCH PASS
    PASS  coverage     3 of 3 items passed, 413 s
            pass lines: 100 % (at least 90), 638 of 638 covered
            pass branches: 99.563 % (at least 90), 228 of 229 covered; not rtl/mdet_sbuf.sv:189 (cond_then); ...
    PASS  gatesim      14 of 14 items passed, 458 s
            pass final/test=copy_window: passes from seed1, seed2, seed3, ones
    PASS  mutants      2 of 2 items passed, 1095 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); ...
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent); ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mdet``
     - ``mdet_pair``
   * - bench runs
     - 12 (11 before)
     - 7 (6 before)
   * - simulation of all runs (``rtl_simulation_s``), against 40 s
     - 6.3 s (4.0 s in run 017)
     - 13.0 s (10.8 s in run 017)
   * - lines / branches covered
     - 100% / 100%
     - 100% / 99.6%
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20 (95.0%), as in run 017
     - 28 of 30 (93.3%) / 18 of 20 (90.0%), 17 of 20 in run 017
   * - gate-level runs, synthesized and final netlists
     - 24 of 24 pass
     - 14 of 14 pass

The simulation times were taken with three other sign-off runs on the machine and are upper figures. The mutant draws depend only
on the RTL, which did not change, and are those of run 017.

Left open
---------

- The pair's survivors 6, 90 and 104 and the macro's 98 keep their written reasons (Chamois-MDET verification, section
  Mutants); the hand-made mutants pass every run, the new one included, which agrees with the reasons but does not prove them.
- Survivor 11 of the pair (fill-tag bit 15) is still caught only by the hand-started run ``fill_tags``, which took 28 s in
  the command's build and 62 s of processor time in this run's scratch build on a loaded machine, above the 25 s a run.
- The layout, the macro's release verdict (run 015) and the pair's layout checks do not depend on the benches and were not
  rerun.
