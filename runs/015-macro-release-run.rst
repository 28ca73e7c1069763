Run 015: the macro's release run
================================

``signoff run signoff/mdet.toml --release -j 8`` on the release layout, rebuilt from the sources with an empty ``build/``
(``make ci-flow gds`` at commit 93ff199, whose design, constraints, flow and benches are those of release 1.0 at 461c3a0; the
commits between them change only documents and run records). The release bars let nothing stay open. The run shared the machine
with the DRC runs of other seeds (run 016), which made it slower than the macro's lane in run 014.

The rebuilt layout is run 014's: after the ECO +11.84 ps setup at SS and +5.13 ps hold at FF, 181,842 cells, and ``make
handoff`` gives the LEF, the three Liberty models, the netlist, both SDC files, the pin order and the clock file with the
SHA-256 that the release notes list. The GDS and the SPEF differ from the listed checksums. Each holds the date it was written,
and they were not compared with run 014's files otherwise, since those are not on this machine.

Verdict
-------

SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them (``record`` finds every main figure within 2% of
``runs/signoff.csv``). Not applicable: frozen, antenna, rebuilt, levels, faults. Excerpt::

    PASS  mutants      2 of 2 items passed, 1002 s
    PASS  drc          3 of 3 items passed, 4732 s
            note: the deck ran on 212 of the die's 1058 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 5207 s
    PASS  power        4 of 4 items passed, 10877 s
    PASS  ir           2 of 2 items passed, 11551 s
    PASS  routing      6 of 6 items passed, 12992 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Wall time 3 h 37 min 8 s, peak resident memory 25.5 GB (``/usr/bin/time -v``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - setup slack, functional mode, SS / TT / FF (ps)
     - +12.3 / +103.6 / +150.3
     - +12.3 / +103.6 / +150.3
   * - hold slack, functional mode, SS / TT / FF (ps)
     - +22.3 / +14.2 / +5.1
     - +22.3 / +14.2 / +5.1
   * - setup slack, shift mode, SS (ps)
     - +504.1
     - +504.1
   * - power on the workload at TT
     - 316.4 mW
     - 316.4 mW, of which 140.2 mW in the SRAMs (64.2 mW Liberty power, 76 mW the specification's estimates)
   * - static drop, worst rail
     - 1.70% (VSS)
     - 1.70% (VSS), 11.9 mV
   * - cells placed, cell area
     - 181,842, 26,821 um2
     - 181,842, 26,821 um2
   * - wire length, vias
     - 1,502,590 um, 1,792,799
     - 1,502,590 um, 1,792,799
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0% (the bench before the survivor runs of run 017)

What it decided
---------------

Release 1.0 of the macro passes the release bars. Run 015 measured the SRAMs' share of the power in sign-off's list of instances
(each SRAM 4.01 mW of Liberty power), and the pair's drop analysis (run pair-006) takes its 316.4 mW for each instance.
