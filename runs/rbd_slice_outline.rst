Slice at the 54% outline
========================

The slice was rebuilt at 114.048 x 190.08 um from the frozen RTL, with the
reset inputs counted from the clock edge (build folder ``build/rbd_slice``,
6 threads), then taken through its ECO round and views (``make -f
flow/flow.mk slice-final slice-eco slice-views RBD_VIEW_SOURCE=eco``).

The first detailed route stopped improving at 77 M4 shorts, all on the east
edge's pins against VDD, where the last M5 strap pair (offset 0.3 um, pitch
5.4 um) fell on the pin column and its via stacks met the pins. With the
straps from 1.2 um the route ended with no violations. The ECO round's
incremental route met DRT-1231 twice on untouched scan pins beside new cells
(``u_regs.shadow_age_limit[6]/SE``, ``u_regs.ring_counters[110]/SI``), cleared
their nets and routed clean on the third attempt.

The whole ``signoff run signoff/rbd_slice.toml --record`` (build folder
``build/signoff/rbd_slice``, 4 jobs) ended SIGNOFF FAIL: 25 checks pass, the
die-area goal among them (21,678 um² against 21,700 um²), drc, lvs, ir,
gatesim and mutants too; slack, clocks and electrical fail::

    FAIL  slack        setup/func/SS: -0.042296 ns, xbar_tx_ready to u_xbar_tx.u_skid.out_data[151]; 39 of 14330 endpoints miss
                       output_hold/shift/FF: -0.014996 ns, ring_counters[33] to scan_out[8]
    FAIL  clocks       port_skew/func/SS/core_clk: 0.11457 ns (at most 0.04545), g_bank[2].u_bank.read_data[235]
    FAIL  electrical   slew/func/SS: g_bank[2].u_bank.u_read_gate.u_icg/CLK 0.402 ns (at most 0.32)

The clock misses have one cause: bank 2's and bank 3's read clock gates and
macros hang on one macro-tree leaf net driven from the middle of the north
pair, and bank 2's gate sits at its far end. The ECO round needs a buffer for
each bank's clock loads and rebuffering of the skid's output enable, neither
of which it does yet. Cells and banks take 11,671 um² of the outline
(53.8%). ``make scan-isolation`` and ``scripts/scan_shift.sh`` pass on the ECO
netlist (9 chains of 736 and 737 flops).
