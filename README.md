# Tenon-OGW

Tenon-OGW is the VXLAN-GPE and Geneve overlay gateway of one pipeline of a data-center switch ASIC. It takes packet headers
from the ingress parser, looks up the tunnel in a 4-way hashed table, walks the Geneve option TLVs one per cycle, strips,
rewrites or inserts options from a template table, fixes the outer lengths and checksums, and hands the header to
forwarding. Headers that it cannot process leave on a credit-based punt port. It is one flat block, `tenon_ogw`, in ASAP7 at
1.06 GHz with 12 SRAM macros, sixteen scan chains, March C- BIST on every macro and an IEEE 1149.1 TAP.

![Placed layout](runs/tenon_ogw_place.png)

The picture is the placed design of run `route-18` (RTL `35cbe30`, flow `1c45da3`): the twelve macros in blue, the
process-monitor keep-out in red, flip-flops in orange and other cells in grey-blue, the M9 supply straps outlined (VDD
red, VSS blue), and the pins in green on the west, east and south edges. The north band holds the eight lookup and
template macros, with the 2.16 um gap between the two class ways east of the keep-out, and the four header buffer banks
sit in the south half. The global route's congestion map of `route-18` is `runs/tenon_ogw_congestion.png`. The
routed picture, drawn from `route-18`'s final GDS, is `runs/tenon_ogw_route.png`. Run `route-19` kept that placement
and route and changed only cell flavours, and the functional ECO of run `route-21` added five cells, removed three and
moved two, which the pictures do not show.

## Status

The design is **not signed off**, and release 1.0 has not been made. The RTL was frozen at commit `da61a57`, and the
outline with it (commit `77ea316`): a 272.16 x 181.44 um core in a 276.48 x 185.76 um die, `die_area_um2` 51,360
(`doc/plan.rst`, RTL freeze). The RTL has changed since, each time for a miss that a run, CI or a bench showed:

| Commit | Change | Reason |
|---|---|---|
| `087afd0` | header out driven from flip-flops again | the global route missed the header outputs' budget by 41.0 ps (`runs/place-7.rst`) |
| `faf78d0` | the SRAM wrappers' scan bypass registered, its gate open in scan mode and on writes, one register for each shared write data bus | `capture` missed setup by 211.3 ps through the combinational bypass on `route-11` (`runs/route-11.rst`); one register for each macro filled 54.56% of the core less the keep-out against 53 +-1% (`runs/route-13.rst`) |
| `253e939` | a BIST start stopped by a TAP reset while it drains waits for the pipeline to empty before its table clear | headers held behind a stalled `hout_ready` were processed against cleared tables (bench run `bist_stop`) |
| `7ce28ce`, `35cbe30` | the table clear and the header buffer banks' write ports gated by the core reset | the class ways and template copies were written on every edge of a core reset, and a header buffer bank could be read and written at its first edge (the power-up check of the bench) |

The RTL and bench in `rtl/` and `tb/` are those of the frozen design that the base flow builds, the RTL of `35cbe30`.
Changes after its layout come as a functional ECO. Their RTL and bench parts are patches in `eco/`, which make applies
to a copy of the tree in `build/eco/source`, and `eco/functional_eco.tcl` brings them into the base run's detailed
route:

| Patch | Change | Reason |
|---|---|---|
| `eco/rtl.patch` | the table clear of a stopped BIST run reopens the input only when no new start is pending | a start written while the stopped one drained let one header in before its own run (the restart trials of bench run `bist_stop`) |
| `eco/rtl.patch` | the controller opens the input in idle whenever no start is pending | a new start stopped just as the earlier stop's clear ended left the input closed until a core reset (the stop window trials of bench run `bist_stop`) |
| `eco/bench.patch` | six restart trials and seventeen stop window trials in bench run `bist_stop` | the two cases above |
| `eco/bench.patch` | no macro access on the two `clk` edges from the rise of `rst_n` to the release, and no macro read until the table clear ends, at every core reset; the stop trials by five `tms` cycles timed from the edge that enters Test-Logic-Reset | the bench counted macro accesses only until `rst_n` rose, and its `tms` stops were timed one `tck` cycle early |

The flow has changed since the freeze, each time for a reason that a run gave:

| Commit | Change | Reason |
|---|---|---|
| `5b26f40` | register names kept through synthesis | the `rtl` check paired the wrong bits (`runs/place-9.rst`) |
| `f65f2ab` | an M8 strap over every rail | the M9 straps of a net were joined only through the rails (`runs/ir-grid.rst`) |
| `b346ef8` | the sign-off's bump feed points held to those that the floorplan writes | the committed file came from an earlier outline |
| `2ce1636` | repair after the tree with scan enable, scan in and BIST active free, and once with scan mode at 1 | paths that only the test modes time were never repaired (`runs/route-8.rst`) |
| `bf72d85` | placement density capped at 75% under the north macro band | 44% of the router's violations lay there (`runs/strip-density.rst`) |
| `be49a91` | the scan mode nets buffered after the tree | held constant, they were never buffered, and their slew reached the macros' read paths (`runs/route-11.rst`) |
| `5d37663` | cells padded by a site, rail stacks under every second strap, global routing shifted up, chains reordered by clock leaf | the router probe on `route-11` (`runs/router-probe.rst`) and its 5,420 hold cells |
| `5d37663` | M9 straps 2.0 um wide, stacks into the header buffer pins, bumps half a pitch north, rail ends keep their stacks; leaves of gated trees capped at 10 sinks | the IR drop and the clock slew of `route-11` |
| `5d37663` | synthesis with the area script; one V1 cut every 1.08 um between the rails; the detailed router on 14 threads, saving its database after each iteration | the placement's utilization; the router held 30.1 GB at 30% of its first pass with the kit's 4 million rail cuts and 18.9 GB without (`runs/route-13.rst`) |
| `e1d01c9` | class way 1 stood 2.16 um below class way 0 | `route-15`'s last router marker lay between the two abutting ways (`runs/route-15.rst`) |
| `a0657a3` | the routed repair swaps flavours by its own loop | `repair_timing` crashed on the routed database (`runs/route-16.rst`) |
| `ab4a4ab` | the routed repair applies its swaps in a session without extraction; wire stubs folded before the GDS merge | the repair's database had lost the router's patches, and the GDS lacked 21 wire ends (`runs/route-16.rst`) |
| `e3762a6` | scan mode held at 1 on the inputs that it selects, with the bypass clock gates' enables free; hold repaired with scan mode at 1 after the tree; slew repaired at global route with scan mode free, 25% under the limit; the routed repair reads both scan mode values | held on its buffer, scan mode stopped the clock at the bypass gates, so the flow never timed `route-16`'s scan mode misses, and `repair_design` skipped the bypass terms that the case analysis held constant (`runs/route-17.rst`) |
| `ce37716` | leaves of gated trees capped at 7 sinks | `route-16`'s 16 clock pins over 60 ps sat on leaves of 7 and 8 sinks in two groups 40 um apart (`runs/route-17.rst`) |
| `3df193d` | the supply stacks' M7 pads split into groups of at most six cuts, M8 bridges from stack pads to their straps, and a check of the supply shapes at the floorplan | `route-16`'s three DRC rules at the supply stacks (`runs/route-17.rst`) |
| `4f8737a`, `06d8a56` | the routed repair also swaps flavours for slew and hold | on `route-16`'s routed database the swaps take slew from 221 pins to 70 and the scan mode hold from -36.0 to -21.6 ps (`runs/route-17.rst`) |
| `1e851e2`, `fbab368`, `1313b40` | global route's incremental passes start after each repair, as the stage's own script does, and allow congestion; hold repaired there in both scan mode values after the slew repair | started ahead of the repair, the incremental route counted 65,532 overflow on one tile, and the slew repair's buffers took hold with scan mode at 1 to -39.4 ps (`runs/route-17.rst`) |
| `df809d1` | the routed repair swaps until setup is met by 10 ps in its own reading | the sign-off read one port path of `route-17` 4.5 ps short where the repair read it met (`runs/route-17.rst`) |
| `549aaf2` | the routed repair first swaps clock cells by flavour, to bring each port register within 35 ps of the mean clock arrival and each clock pin under 58 ps of slew at SS | `route-18`'s output registers were clocked up to 54.4 ps after the mean, over the 47.15 ps bar, through level 7 buffers up to 90 um from their leaves (`runs/route-19.rst`) |
| `fd32005`, `1c45da3` | the cut in an M8 strap around the other net's shapes keeps 0.12 um at its ends, and the floorplan's supply-shape check tests M8.S.4 and M8.S.5 | `route-17`'s 12 markers of M8.S.4, where bridge sides stood 54 nm from strap ends (`runs/route-17.rst`, `runs/route-18.rst`) |
| `fb93a27`, `2ffbf3c` | the functional ECO in `eco/`, with its patches, its own sign-off configuration and its stage key; its detailed route runs with the tree's non-default spacing rules cleared | with the RTL change in `rtl/`, make could not rebuild the base route that the ECO edits; on `route-20` each router pass swept the die for 40 minutes over about 1,600 markers of that double spacing and left 7 rule breaks (`runs/route-21.rst`) |

Run `route-19` (`runs/route-19.rst`) took the RTL of `35cbe30` through the flow of `549aaf2` and passed every
sign-off group run on it but `clocks`. Run `route-21` (`runs/route-21.rst`) is the functional ECO of `2ffbf3c` on
that detailed route (`make functional-eco`). It builds the new input hold of the BIST controller beside its register,
moves the two clock leaf drivers that sat 42 to 44 um from their registers, routes the touched nets to 0 router
violations, runs the routed repair anew and writes the final database and GDS of the flow variant `eco`. One sign-off
run of every check of `signoff/tenon_ogw_eco.toml` on it gave SIGNOFF OPEN: every check passes but `size`, which is
open. The block is therefore not signed off. Run `route-22` (`runs/route-22.rst`) rebuilt the design, the ECO and the
views from a fresh clone of `8b7cd22` and ran the release sign-off of `make signoff` on them. It gave SIGNOFF FAIL
with `size` the one failing check, and every figure that `runs/signoff.csv` records came out equal to `route-21`'s.
Figures below come from `route-21` unless the table names another run.

| Target | Specification | Measured | From |
|---|---|---|---|
| Throughput, four-beat four-option headers | at most 4.0 cycles a header | 4.000 | bench run `workload`, `2ffbf3c` |
| Throughput, longer headers | slot ratio at most 1.0 | 0.8766 | bench run `long`, `2ffbf3c` |
| Latency, first beat in to first beat out | at most 24 cycles | 20 | bench run `workload`, `2ffbf3c` |
| BIST, clean and with one stuck-at bit a macro | at most 50,000 cycles | 5,483 and 5,737 on the patched RTL; 3,004 and 3,004 on the final netlist, polled every 327 cycles | bench runs `bist`, `bist_fault`; `make bist-sim` |
| Cells | about 50,000 | 100,361 resynthesized (91,897 without buffers and ties) from the patched RTL; 105,688 placed in `route-18` | sign-off `size`; run `route-18` |
| Utilization over the core less the keep-out | 53% | 53.23% placed | `make check-floorplan`, `route-18` |
| Aspect | 1.5:1 | 1.500 (272.16 x 181.44 um core) | run `route-17` |
| SLVT share | at most 35% | 10.1% in the final design | `make check-route` |
| Setup at SS | 0.943 ns | met by 11.9 ps in `func`, `capture`, `bist` and `jtag`, and at TT and FF | sign-off `slack` |
| Hold | met | met in every mode at SS, TT and FF, worst +1.5 ps at FF in `shift` and `capture` | sign-off `slack` |
| Slew | at most 0.32 ns | met at SS, TT and FF in every mode | sign-off `electrical` |
| Clock slew at TT | at most 60 ps | 54.5 ps at worst | sign-off `clocks` |
| Port register skew | at most 47.15 ps | 32.7, 37.5 and 41.2 ps at SS, TT and FF | sign-off `clocks` |
| Power, `workload` | about 85 mW | 134.2 mW, of which 91.3 mW are the macros (estimate: the macros' power is the specification's) | sign-off `power` |
| IR drop | at most 2.4% | 1.67% on VDD, 2.12% on VSS (estimate, on that power) | sign-off `ir` |
| Scan chains | 16, lengths within 2% | 16 of 1,209 to 1,210, shifting on the final netlist | `make scan-sim-final` |
| Scan-only wiring | under 5% of signal wire | 3.54% of 1,122,787 um | `make check-route` |
| Coverage, lines and branches | at least 90% | 99.7% and 98.4% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30 and 19 of 20 (two survivors, listed under Open) | sign-off `mutants` |

One sign-off run of every check on `route-21`'s final database and GDS, with the patched RTL and bench of `2ffbf3c`
and their resynthesis (`signoff run signoff/tenon_ogw_eco.toml -j 8 --record`), gave SIGNOFF OPEN. It recorded its
figures in `runs/signoff.csv`. The bench checks (`design`, `bench`, `coverage`, `mutants`, `gatesim`) ran again and
passed with the bench that adds the reset access check below (`runs/route-21.rst`).

| Check | Result | Check | Result |
|---|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass | placement, macros, grid | pass |
| size | open, 91,897 cells against 75,000 | routing | pass |
| corners, parasitics, electrical | pass | lvs, drc | pass |
| power | pass, 134.2 mW | ir | pass, 1.67% and 2.12% |
| slack | pass, setup +11.9 ps at SS, hold +1.5 ps at FF | clocks | pass, 40 items, clock slew 54.5 ps at worst |
| sdc, constrained, exceptions | pass | structure, crossings, rtl | pass |
| equiv | pass, 19,625 registers | frozen | pass, 5 cells added, 3 removed, 2 moved |
| goals | pass, 8 goals | record | written; 17 of 17 figures equal in `route-22`'s release run |
| antenna, rebuilt, levels, faults | not applicable | | |

### Closed
- The BIST controller's input hold, in the layout of `route-21`: a stopped run's table clear reopens the input only
  when no new start is pending, and the controller opens it in idle whenever no start is pending (`eco/rtl.patch`).
  Bench run `bist_stop` follows its stop trials with six restart trials and seventeen stop window trials, which stop
  a new start by `trst_n` or by five `tms` cycles one `clk` cycle apart across the end of the stopped run's clear.
  They check every header against the model, that no new beat is taken during a new run, and that the offered header
  is taken within 287 cycles of the last stop. The window trials failed on the controller of `797bc7b` in the two
  trials whose stop fell in the one-cycle window, and `make eco-bench-before` shows the run failing on the frozen RTL.
  The equivalence, `rtl` and `frozen` checks pass on `route-21`.
- A routed ECO without rule breaks: with the tree's non-default spacing rules cleared, the router's passes after the
  first work only where a rule is broken, and `route-21`'s route reached 0 violations in four passes and 21 minutes,
  where `route-20` stopped after two passes of 40 minutes with 7 rule breaks. The sign-off's `routing`, `drc` and `lvs`
  pass on it.
- Clock slew at the typical corner: 54.5 ps at worst on `route-20` and `route-21` against the 60 ps limit, where
  `route-19` read 67.0 ps on 8 pins of two template bypass leaves whose drivers the tree builder had placed 42 to
  44 um away. The `clocks` check passes all 40 items on `route-21`.
- A converged route: `route-18` routed clean in detail in 2 h 50 min, as `route-17` did in 3 h 45 min, and the
  sign-off's `routing` and `lvs` pass on it, with the router's patches kept through the routed repair and the GDS drawn to the database's wire ends.
- Slew: no pin over its limit at any corner in any mode on `route-17` and `route-18`, where `route-16` had 221 at SS. Slew is
  repaired at global route with scan mode free and 25% under the limit (`e3762a6`).
- Hold in every mode at every corner on `route-17` and `route-18`, including the `shift` and `capture` paths from the template
  bypass register that missed by 36.0 ps on `route-16`. The flow now times the bypass registers with scan mode at 1
  and repairs hold there after the tree and at global route (`e3762a6`, `1313b40`).
- Port register skew: on `route-19` every port register is clocked within 32.7 ps of the mean at SS, 37.5 ps at TT
  and 41.1 ps at FF, against the bar of 47.15 ps, where `route-18` reached 54.4 ps. The routed repair swaps the clock
  cells above the late output registers to SLVT (`549aaf2`).
- The constraint audits (`sdc`, `constrained`, `exceptions`) pass on the final databases of `route-19`, `route-20`
  and `route-21`.
- Setup and hold in every mode at every corner, and DRC, on `route-18` and `route-19`: the sign-off reads setup met
  by 11.8 ps at SS and hold by 1.5 ps at FF on `route-19`, and the deck finds no marker beyond the rules that stock
  blocks break. `route-17`'s port
  path (-4.5 ps) is gone with the routed repair's 10 ps margin (`df809d1`), and its 12 M8.S.4 markers with the cut's
  0.12 um ends (`1c45da3`), which the floorplan's supply-shape check now tests over the whole die.
- Setup in `capture` through the SRAM wrappers' scan bypass, in the design and in the flow: the wrappers' read data in
  scan mode comes from a bypass register, one for each shared write data bus (`faf78d0`), and the 87.8 ps miss of
  `route-16` is gone.
- Static IR drop: 1.68% on VDD and 2.12% on VSS against 2.4% on `route-18` (1.62% and 2.11% on `route-17`), where
  `route-11` read 2.55% and 3.84%.
- The supply-stack DRC rules of `route-16` (M7.W.2, M8.L.1, M8.S.1): the M7 pads are split into groups of at most six
  cuts and the M8 pads are bridged to their straps (`3df193d`).
- BIST started and then stopped by a TAP reset while the pipeline drains: the controller lets every packet taken before
  the start leave before it clears the tables and reopens the input (`253e939`). Bench run `bist_stop` stalls
  `hout_ready` behind about ten held headers, starts BIST through the TAP and resets the TAP by `trst_n` and by five
  `tms` cycles at 20, 150 and 400 cycles into the drain, and checks every header against the reference model, on the
  tables and headers of the `backpressure` vectors. It failed
  with 1,682 errors on the controller before the change.
- Macro accesses in reset and idle writes: the bench counts every read and write of each macro, allows one access up
  to the first `clk` edge with `rst_n` low and none from then until the release, at power-up and at every later core
  reset, and fails any write that no table clear, configuration write, BIST run or header beat accounts for. The table clear and the header buffer
  banks' write ports are gated by the core reset (`7ce28ce`, `35cbe30`), and the workload run passes from 40 random
  power-up states. `make bench-reset-fault` and `make bench-reset-clear-fault` show the check failing on tunnel way
  requests held enabled in reset and on the table clear left active in reset, `make bench-core-reset-fault` on the BIST
  command held for three edges into a later core reset, and `make bench-write-fault` on a class way written on lookups.
  With the ECO's bench, every core reset also allows no macro access on the two `clk` edges from the rise of `rst_n`
  to the release and no macro read until the table clear's last write, which every run sees on edge 259. A class way
  read planted on that edge fails the check in run `reset`.
- Hold cells after the tree: the chains are reordered by clock leaf after the tree, and hold repair took 145 cells on
  `route-16` against 5,420 on `route-11`.
- The interface specification says when each macro is enabled, including the one access that a request register's
  power-up value can make at the first edge of reset, and the bench fails on a macro read in an idle cycle, which kills
  the class way 1 enable mutant. The test logic bench checks the bypass's one-cycle latency and its loading on writes.
- The reset check's fault case plants its fault in the final netlist too, past the hold buffers in front of the flop
  (`d44c66e`), and `make xcheck-fault` rejects `route-17`'s final netlist with it.
- BIST on the final netlists of `route-19`, `route-20` and `route-21` (`make bist-sim`): March C- through the TAP passes on all twelve clean
  macros, and with one stuck-at bit in each macro flags each at its own address, both within 3,004 cycles.
  `make bist-sim-fault` shows the check failing on an unexpected fault in macro 5.
- On the final netlists and databases of `route-19` and `route-21`: the routed target check passes all 40 items, the
  four-state reset check passes, and the scan shift simulation passes through all sixteen chains of 1,209 to 1,210
  flops. The routed check, the reset check, the scan simulation, the BIST simulation, the view checks and the flow's
  scan mode check each fail on their fault cases.
- The hand-off views, built from the final database of `route-21` by `make views`: GDS, LEF abstract with the
  keep-out's blockage, netlists with and without supplies, SPEF and Liberty at both corners, the SDC of each mode and
  corner with every delay a number, the scan and BIST definitions and a manifest. `make views-check` reads each in a
  session of its own and passes on `route-21`'s views, and `make views-check-fault` shows each check failing on a
  broken view. The timing model sessions of `func` read setup met by 11.9 ps at the slow corner and hold by 3.3 ps at
  the fast corner. They read the SPEF
  before the constraints now (`views_liberty.tcl`), since the port budgets' reference register is picked when the
  constraints are read, and picked without wires it made the `shift` session read output hold 32 ps worse than the
  sign-off.
- The integration notes for the top level (`doc/integration.rst`), the interface specification (`doc/interface.rst`),
  the plan (`doc/plan.rst`) and the review record (`doc/design_review.rst`).
- Reference model and vectors (`model/`, `tests/cases/`); the self-checking testbench with twelve runs, all passing,
  and the unit benches of the option engine, the test logic and the header buffer.
- Constraints for `func`, `shift`, `capture`, `bist` and `jtag`; the crossings between `clk` and `tck` and the resets
  are listed in the sign-off configuration.
- The flow from synthesis to GDS, with the routed repair and the final stage, each stage redone when its inputs'
  content changes. `.ci/run` passed in 17.5 minutes in a fresh clone of `0de7e53` with an empty HOME on this
  machine, with nothing else running, and in 24 minutes on `b33b27e` beside two bench builds.

### Open
- Size: the resynthesized netlist of the patched RTL has 91,897 cells without buffers and ties (100,361 in all),
  against the sign-off's bar of 75,000, 1.5 times the specification's estimate of about 50,000 cells with test logic.
  It is the one open check of `route-21`'s sign-off. The window is already at its smallest accepted depth of 96 bytes
  (`runs/depth.rst`). `make unit-cells` maps the frozen RTL with its hierarchy kept and puts 34,856 cells in the option
  engine, 19,000 in the output stage, 9,210 in the parser, 8,958 in the tunnel lookup and 8,000 in the configuration
  store, of 90,215. Only a smaller design of these units would meet the estimate.
- `make signoff` has not been seen to finish as one command. Run `route-22` ran each of its steps from a fresh clone
  of `8b7cd22` as a make command of its own, in its order, with the views and the base run's routed repair beside the
  sign-off. The detailed router repeated `route-18`'s route pass for pass, and the functional ECO repeated
  `route-21`'s edits. Run `route-23` (`runs/route-23.rst`) started it as one command from a fresh clone of `acdc77a`
  and reached the end of the detailed route, again pass for pass, after 5 h 9 min on slower cores. By `route-22`'s
  times the whole command takes about five and a half hours.
- The release sign-off fails while `size` is open, so `make signoff` exits with an error and lists `size` with its
  cell count, 91,897 against 75,000.
- On a clean rebuild, 11 of the 17 own steps of `make signoff` have passed. In `route-22` the seven from
  `functional-eco-check-fault` to `xcheck-fault` passed, and the machine stopped during `scan-sim-final`. In
  `route-23` the bench's four reset and write fault cases passed on `acdc77a`. The six steps from `scan-sim-final` to
  `views-check-fault`, which check the final design, passed on `route-21`'s build but have no result on a clean one.
- The keep-out gives its process monitor no way in: the block brings no supply or signal into the square, owns M1 to
  M4 around it, and the abstract blocks the square on every layer, as the specification asks. How the monitor is fed
  is not settled.
- Two mutants survive the sign-off's mutants check. The walker's idle held at 1 is taken to be equivalent (the input
  stage's packet count already covers every packet that the walker holds), by reading the RTL, not by a proof. The
  second, in the control draw, is not equivalent: with scan mode inverted in the header buffer's bypass clock gate, the
  register loads on every cycle of the functional mode and only on writes in scan mode. At the ports it changes only
  which offered beat a forwarded beat carries in scan mode, which the bench cannot tell without the block's internal
  timing, and the sign-off's bench may not reach inside the design. The header buffer's unit bench kills it
  (`make unit-header-buffer-fault` applies it), but the sign-off's mutants check reads only the bench, so it still
  counts as a survivor there.
- The restart trials of bench run `bist_stop` print the time of a reset by five `tms` cycles from the first
  `tms`-high edge, three `tck` cycles before the TAP enters Test-Logic-Reset. The stop trials and the stop window
  trials take the edge on which it enters.
- No bench run pulses `rst_n` low for less than a `clk` period, which the specification says still resets the core.
  The bench's reset monitors allow a macro access only on the first `clk` edge with `rst_n` low, so such a pulse
  would need its own rule.
- A new start that is stopped while it still drains, before March C- begins, is treated as a stopped run and clears
  the tables once more, 256 cycles, before the input reopens. The specification allows it, since traffic resumes
  after the table clear, but the clear is not needed when the new run never wrote a macro.
- CI time stays near the 20 minutes aimed at: `.ci/run` took 17.5 minutes on an idle machine and 24 beside other
  work, where landings before took 19 and 22. Synthesis, the floorplan and the placement take most of it, and the
  specification asks for the floorplan check and the early sign-off on the placed design, so the placement stays in
  CI.
- Release 1.0 has not been made, since the release sign-off fails on `size`.
- The block is one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed tools below; `.ci/run` checks that they are there.

| Tool | Use |
|---|---|
| `signoff` | the sign-off command; only its SIGNOFF PASS signs the block off |
| Verilator 5 | testbench and unit benches |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | the flow to GDS, the views and the checks on the database |
| Icarus Verilog | the four-state reset check, the scan shift simulation and the BIST simulation of the final netlist |
| Python 3 | the reference model, the vector generator and the register next-state comparison |
| GNU patch | applies the ECO's patches to a copy of the RTL and bench |
| KLayout (Python module, `$PYTHON_EXE`) | the GDS and the layout pictures |

## Use

The test command is `make ci`. It runs the model's self-check, checks that the committed vectors are current and
runs the sign-off summary's test, then applies the ECO's patches to a copy of the RTL and bench and runs `signoff run --only lock,design,bench` of the ECO's
configuration on it. It then runs `signoff run --only lock,design,bench,coverage,mutants` of the frozen design beside
the flow through placement, holds the placed design to the floorplan targets (and shows that check failing on a macro
moved into the keep-out), and runs `signoff run --early` on the placed database, the checks after placement side by
side. It prints each step and ends with a line counting the steps passed and failed, and the minutes taken.

`make signoff` builds the frozen design to GDS, runs the functional ECO on its detailed route, builds the hand-off
views of the ECO's final design, and runs every check of `signoff run signoff/tenon_ogw_eco.toml` on that design with
the release bars (`--release`). Under them an open item fails and the main figures must lie within 2% of the record in
`runs/signoff.csv`. Beside it run the project's own checks on the routed design and the final netlist: the routed
target check, the four-state reset check, the scan shift simulation through all sixteen chains, the BIST simulation
and the view checks, each with its fault case, the fault case of the flow's scan mode check, the four fault cases of
the bench's reset and write checks, the ECO's logic comparison on the logic before the change, and the patched bench
on the frozen RTL. It takes hours.

A fault case passes when its check reports FAIL on the fault that it plants, so its output holds FAIL lines of that
check ahead of its own PASS line. `make signoff` marks each fault case as it starts. It ends with the last lines of the
sign-off's log, a summary of every sign-off check that did not pass with its items and figures, and a line that counts
the steps passed and failed and names the failed ones. While `size` is open the release sign-off fails, so `make
signoff` exits with an error and lists `size` with its cell count.

The sign-off command does not record figures in a release run. After a change that moves the figures, run `make
signoff-record`, a full sign-off run without the release bars that writes `runs/signoff.csv`, and commit the file.
Other targets:

| Target | What it does |
|---|---|
| `make signoff-record` | a full sign-off run of the ECO's final design that writes its figures to `runs/signoff.csv` |
| `make signoff-summary-test` | shows the sign-off summary listing an open item with its figure and failing on a report without a verdict |
| `make bench` | builds the testbench and runs every run on the frozen RTL |
| `make bench-reset-fault`, `make bench-reset-clear-fault`, `make bench-core-reset-fault`, `make bench-write-fault` | show the bench's reset and write checks rejecting tunnel way requests held enabled in reset, the table clear left active in reset, the BIST command held into a later core reset and a stray class way write |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make unit-option` | the option engine's unit bench |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage; a stage is redone only when its inputs' content changes |
| `make eco-source` | applies the patches in `eco/` to a copy of `rtl/` and `tb/` in `build/eco/source` |
| `make eco-bench`, `make eco-bench-before` | the patched bench on the patched RTL, and its run `bist_stop` failing on the frozen RTL |
| `make functional-eco` | the functional ECO of `eco/functional_eco.tcl` on the base run's detailed route, to the final database and GDS of the variant `eco`, which the views and the checks on the final design read (`FINAL_VARIANT=base` reads the frozen design's) |
| `make functional-eco-check`, `make functional-eco-check-fault` | the ECO's edits without routing, with the hold register's next state compared against the resynthesized RTL for every register value, and the comparison failing on the logic before the change |
| `make route-resume` | goes on with a stopped detailed route from the last iteration that the router saved, and finishes the route stage |
| `make check-floorplan`, `make check-route` | hold the placed or the routed design to the floorplan, scan, cell mix, wiring and clock targets |
| `make views` | the hand-off views of the ECO's final design in `build/views/`, listed in `doc/integration.rst` |
| `make views-check`, `make views-check-fault` | read each view in a session of its own against the others, and show each check failing on a broken view |
| `make xcheck`, `make scan-sim` | the four-state reset check and the scan shift simulation |
| `make unit-cells` | the cell count of each unit, from a mapping of the RTL with its hierarchy kept |
| `make scan-mode-fault` | shows the flow's scan mode check passing on the tree's database and rejecting scan mode held on its buffer |
| `make bist-sim`, `make bist-sim-fault` | March C- through the TAP on the final netlist, clean and with a stuck-at bit in each macro, and the check failing on an unexpected fault |
| `make layout-image`, `make layout-image-routed` | the placed and the routed layout pictures |

Results go to `build/`, which you can make a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the frozen design, one module per file, `ogw_pkg.sv` first |
| `tb/` | the top-level testbench of the frozen design and the macro models |
| `eco/` | the functional ECO: its RTL and bench patches, its script, its make rules and the design file of the patched copy |
| `model/` | the reference model and the vector generator |
| `tests/` | generated vectors, unit benches, netlist check benches and fault inputs |
| `constraints/` | one SDC for each timing mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | the floorplan target check and the netlist checks |
| `signoff/` | the sign-off configurations of the frozen design and of the ECO, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the review record and the integration notes |
| `runs/` | the run table, the run records, the layout pictures and the congestion map |
