==========================
Sign-off: the first runs
==========================

The first whole ``signoff run`` at each level, on the databases of the
first routed pass (``runs/partition_route.rst``, ``runs/top_route.rst``),
flow of commit 9000082. Each run's verdict is its tool's last line; every
failed item is in ``signoff/pending`` with its figure. The project's own
checks on the same final databases follow.

bank_partition
==============

``signoff run signoff/bank_partition.toml -j 6 --out
build/signoff/bank_partition`` on the partition's ``final.odb`` and
``final.gds`` (bounded route, 44 router markers), 38 minutes::

    SIGNOFF FAIL bank_partition (not signed off): 22 passed; failed: routing,
    lvs, slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

Passed: lock, placement, grid, size, structure, design, equiv, crossings,
macros, parasitics, corners, exceptions, constrained, sdc, power, rtl,
coverage (lines and branches 100%), ir (0.64%, 4.5 mV, static from the M5
pins), bench, gatesim, drc (the deck on 36 of the die's 100 windows) and
mutants (93.3%, control 70%). The failures, from the run's own lines::

    FAIL  routing      4 of 15 items passed
      rules/Metal_Spacing/M3: 13 ... VDD and _02199_ at 88.018 71.010 um ...
      rules/Short/M2: 5 ... _02240_ and _19139_ at 86.481 73.215 um ...
      (and seven more rule items, all at x 86.0 to 88.0 um)
    FAIL  lvs          6 of 7 items passed
      fail shorts: 5 shorts: _08581_ to net11263, net11443 to net11531 to net8004, ...
    FAIL  slack        33 of 36 items passed
      fail setup/func/SS: -0.097098 ns, gen_pair[0].gen_shared.odd_selected$_SDFF_PN0_/QN
        to u_bank0.other_word[24]$_DFF_P_/D; 376 of 5841 endpoints miss, by 21.56 ns in all
      fail hold/func/FF: -0.000966 ns, u_bank3.result_chan$_DFF_P_/QN
        to u_bank3.u_sram.u_macro/wdata_in[29]; 4 of 5841 endpoints miss
    FAIL  clocks       8 of 10 items passed
      fail slew/func/TT: 156.44 ps (at most 60), u_bank2.select_row[1]$_DFF_P_/CLK; 53 of 2752 pins over
    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 184 pins over; worst in_row[34]$_DFF_P_/SE 0.5448 ns (at most 0.32)
    ERROR record       0 of 1 items passed
      error run: runs/signoff.csv has no row for bank_partition: run once with --record, and commit it

Main figures: 34,683 cells, 62.8% of the core, 208,216 um of wire,
43.3 mW, setup -97.1 ps at SS (TT +117.5 ps, FF +177.9 ps), hold -0.97 ps
at FF, clock latency 291.5 ps at SS, skew 62.8 ps.

Diagnosis, from the reports and the database:

- Routing and LVS: the 44 markers of the bounded route, at the east pin
  edge (``runs/partition_route.rst``).
- Electrical slew: 159 of the 184 pins are scan-enable pins. Seven BUFx24
  buffers that ``repair_design`` put on ``scan_en`` drive 103 to 128 SE
  pins each. Scan enable is held by case analysis in both modes, but its
  slew is still judged.
- Clock slew: the worst pin's net, ``clknet_3_6_0_u_bank2.select_clk``,
  is a BUFx12 with 18 sinks; the other 52 pins' nets were not traced. The
  flow repairs no clock slew after routing.
- Setup: the shared FP32 adder, as at every stage before.
