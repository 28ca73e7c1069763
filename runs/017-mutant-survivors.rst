Run 017: mutant survivors
=========================

The mutant draws of both levels, as sign-off makes them (default seed), before and after the tests written for their survivors.
The commands and every survivor's answer are in Chamois-MDET verification, section Mutants. The runs before used the RTL and
benches of release 1.0 (commit 93ff199), the runs after the bench of commit 1d38954.

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
   * - ``mdet``
     - 29 of 30 (96.7%) / 19 of 20 (95.0%)
     - 30 of 30 (100%) / 19 of 20 (95.0%)
   * - ``mdet_pair``
     - 27 of 30 (90.0%) / 15 of 20 (75.0%)
     - 28 of 30 (93.3%) / 17 of 20 (85.0%)

The draws before are those of run 014 (2 and 8 survivors). The tests added:

- An issue-slot check in every run of both benches: ``llr_valid`` rises only at core_clk edge 16k + 14 counted from the core
  reset release, the phase that the interface specification now states (section Operation). It catches the macro's survivor
  that moves the 16-cycle grid by four cycles.
- The keys case, a 256-QAM packet of 32 tones whose far-side keys lie one apart in neighbouring states, written by
  ``tests/keys/gen_keys.py`` from the reference model.
- The pair's runs ``restart`` (a restart of each instance while one half is detected and the next fills, then the keys case)
  and ``tag_gap`` (a fill that starts 65,535 cycles after the one that wrote tone 0, with tone 0 left out). They catch the
  restart condition of ``u_west``'s half state, ``u_west``'s fill tag counting cycles instead of fills, and ``u_east``'s
  compare of keys 14 and 15.

Each new check was seen to fail on its survivor made by hand in a scratch copy of the RTL. All runs of the bench take 4.0 s at
the macro and 10.8 s at the pair (sign-off's ``rtl_simulation_s``), against 40 s. The function checks that CI runs pass at both
levels with these tests.

Left open
---------

- The macro's control survivor (``!core_reset`` stuck at 1 in ``u_rbuf``'s ``capture_high``) and the pair's clock-gate,
  ``read_word1`` and ``packet_mod`` survivors are answered by the reason why no port can see them. Each mutant, made by hand,
  passes every run, which agrees with the reasons but does not prove them.
- The pair's fill-tag bit 15 is caught only by run ``fill_tags``, which needs 28 s and exceeds the 25 s that sign-off gives a
  run, so it is started by hand and is not among sign-off's runs.
- The pair's ``config_toggle_seen_q`` stuck at 0 in ``u_east`` is not caught, and a port can see it: a first R word accepted in
  the two to three core cycles after a write turns the configuration toggle from high to low takes the new configuration
  instead of the old one. The specification bounds the delay of a write to the core copy (5 ns) and gives no earliest time, so
  no run requires the old value there.
