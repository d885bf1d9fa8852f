# Tenon-OGW

Tenon-OGW is the VXLAN-GPE and Geneve overlay gateway of one pipeline of a data-center switch ASIC. It takes packet headers
from the ingress parser, looks up the tunnel in a 4-way hashed table, walks the Geneve option TLVs one per cycle, strips,
rewrites or inserts options from a template table, fixes the outer lengths and checksums, and hands the header to
forwarding. Headers that it cannot process leave on a credit-based punt port. It is one flat block, `tenon_ogw`, in ASAP7 at
1.06 GHz with 12 SRAM macros, sixteen scan chains, March C- BIST on every macro and an IEEE 1149.1 TAP.

![Routed layout](runs/tenon_ogw_route.png)

The picture is the routed design of run `route-8` (RTL `087afd0`), drawn from its GDS: M4 to M7 and the M9 straps over
the cell outlines. The north band holds the eight lookup and template macros, the four header buffer banks sit in the
south half, and the process-monitor keep-out is the empty square under the band.

## Status

The design is **not signed off**. The RTL is **frozen** at commit `da61a57`, and the outline with it (commit `77ea316`):
a 272.16 x 181.44 um core in a 276.48 x 185.76 um die, `die_area_um2` 51,360 (`doc/plan.rst`, RTL freeze). One RTL
change has been made since: commit `087afd0` drives header out from flip-flops again, because the global route of the
frozen RTL missed the header outputs' budget by 41.0 ps through the output queue's read select (`runs/place-7.rst`).
One flow change has been made since: commit `5b26f40` keeps register names through synthesis, so that the sign-off's
`rtl` check can pair the netlist with the RTL (`runs/place-9.rst`).

Run `route-8` gave the first GDS of the current RTL (`runs/route-8.rst`). It took run `place-8` (the synthesis before
`5b26f40`) from its clock tree through global routing, which met setup and hold at both corners with no overflow, and
through one pass of the detailed router, which left 47,056 violations. The whole `signoff run` then ran on that GDS.
Its logic, function, placement, grid, macro, power and constraint checks pass. Routing, DRC and LVS fail on what the
one pass left, slack, slew and clock slew are read on that route and miss, and IR drop fails on its own (see Open). Run `place-9` took the current RTL with `5b26f40` through the clock tree, and
the `rtl` check passes on it. Figures come from the bench at commit `087afd0` and from the runs named in the table.

| Target | Specification | Measured | From |
|---|---|---|---|
| Throughput, four-beat four-option headers | at most 4.0 cycles a header | 4.000 | bench run `workload`, `087afd0` |
| Throughput, longer headers | slot ratio at most 1.0 | 0.8766 | bench run `long`, `087afd0` |
| Latency, first beat in to first beat out | at most 24 cycles | 20 | bench run `workload`, `087afd0` |
| BIST, clean and with one stuck-at bit a macro | at most 50,000 cycles | 5,483 and 5,737 | bench runs `bist`, `bist_fault`, `087afd0` |
| Cells | about 50,000 | 98,963 synthesized (101,199 with names kept); 102,402 placed, 113,837 after routing without fill | runs `place-8`, `place-9`, `route-8` |
| Utilization over the core less the keep-out | 53% | 53.13% after placement, 58.12% after routing | run `place-8`, `make check-route` on `route-8` |
| Aspect | 1.5:1 | 1.500 (272.16 x 181.44 um core) | run `route-8` |
| SLVT share | at most 35% | 8.2% after routing | `make check-route`, run `route-8` |
| Setup at SS, `func` | 0.943 ns | +0.2 ps at global route; -53.1 ps in the sign-off on the one-pass route, 155 endpoints | run `route-8`, `signoff run` |
| Hold, every mode | met | +14.9 ps fast at global route; in the sign-off, -62.4 ps at SS on scan inputs in `shift`, under 2 ps elsewhere | run `route-8`, `signoff run` |
| Power, `workload` | about 85 mW | 132.3 mW (estimate: the macros' power is the specification's) | `signoff run`, run `route-8` |
| IR drop | at most 2.4% | 19.6% on VDD, 12.5% on VSS (estimate) | `signoff run`, run `route-8` |
| Scan chains | 16, lengths within 2% | 16 of 1,176 to 1,177; shift simulation passes through all | `make check-route`, `make scan-sim-final`, run `route-8` |
| Coverage, lines and branches | at least 90% | 99.6% and 98.4% | `signoff run --only coverage`, `087afd0` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30 (one more proved equivalent) and 20 of 20 | `signoff run`, `087afd0` |

The sign-off on the GDS of `route-8` gave the following. It ran in four groups side by side, each with its own output
folder (`signoff run --only ...`), which together hold every check.

| Check | Result | Check | Result |
|---|---|---|---|
| lock, design, bench, coverage, mutants | pass | placement, macros, grid, power | pass |
| size, structure, equiv, crossings, gatesim | pass | routing | fail, 4 of 44 items |
| rtl | open, pending (passes on `place-9`) | drc | fail, 3 of 26 items (107 of 532 windows) |
| corners, parasitics | pass | lvs | fail, 1,970 shorts |
| slack | fail, 109 of 120 items | ir | fail, 0 of 2 items |
| electrical | fail, 15 of 31 items (slew) | goals | pass |
| sdc, constrained, exceptions | pass | frozen, rebuilt, levels, faults, antenna, record | not applicable |
| clocks | fail, 35 of 40 items (clock slew at TT) | | |

### Closed
- The RTL freeze, with the outline and `die_area_um2` in the plan. `hout_ready` reaches no clock gate any more.
- A first GDS of the current RTL, the hand-off views built from it (`make views`, 21 views), and one whole sign-off run.
- Register names kept through synthesis: the `rtl` check passes on the synthesized netlist and the clock tree database
  of `place-9`, with the fourteen registers that synthesis ties to 1 listed under `[[retimed]]`.
- The `tap` run: a configuration read carries its own data field, which scan mode returns in place of the entry.
- Ports, memories, clocks and the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`) and the review
  record (`doc/design_review.rst`).
- Reference model and vectors (`model/`, `tests/cases/`); the self-checking testbench with eleven runs, all passing.
- The option window depth as a working parameter (96, 128 or 160 bytes), set to 96 bytes (`runs/depth.rst`).
- Constraints for `func`, `shift`, `capture`, `bist` and `jtag`; the crossings between `clk` and `tck` and the resets
  are listed in the sign-off configuration.
- Flow from synthesis to GDS, with the routed repair (`flow/eco.tcl`) and the final stage, each stage redone when its
  inputs' content changes.
- On the final netlist of `route-8`: the four-state reset check and the scan shift simulation through all sixteen chains
  pass, and the routed target check passes 39 of 40 items.

### Open
- Detailed routing does not converge within a working session. One pass takes 1 h 53 min at 8 threads and 42 GB, and
  leaves about 47,000 violations, 44% of them in the 40 um strip under the north macro band (`runs/route-8.rst`). The
  next run gives that strip more room. Until a route converges, `routing`, `drc` and `lvs` fail, the routed repair has
  not run, and the timing, slew and clock slew figures of the sign-off rest on a route with shorts. These are listed in `signoff/pending`.
- IR drop is 19.6% on VDD and 12.5% on VSS against 2.4%, fed from the bumps. Away from the macros the cells stay
  within it (south-east corner: median 7.9 mV, worst 16.9 mV against 16.8). The drop grows toward the macros, to 75 mV
  at the rows beside the macro band and 137 mV at a tunnel way macro, so the macros' supply connection and the rails
  that the macros cut short need rework. The power estimate (132 mW) is also half again the plan's 85 mW. Listed in
  `signoff/pending`.
- The flow times only the `func` constraints, which hold scan mode, scan enable and the BIST select inactive, so
  paths that only `capture` or `jtag` time are never repaired. On `route-8` they miss setup by 258.5 ps (`capture`, from
  the configuration's head slot into a template copy's collar compare) and 114.0 ps (`jtag`, where the BIST select
  reaches the macros' write data through a chain of twelve buffers). The flow needs the test modes' paths too.
- The routed target check fails one item: the one routing pass left five shapes of one net inside the keep-out.
- The `rtl` check still fails on `route-8`, whose netlist comes from the synthesis before `5b26f40`. Its row in
  `signoff/pending` goes once a routed run of the current synthesis exists.
- Hold repair after the tree adds about 11,800 delay cells, nearly all on scan inputs (`runs/place-7.rst`).
- Two mutants survive and are taken to be equivalent: the class way 1 macro enable held on (idle reads that nothing
  uses) and the walker's idle held at 1 (the input stage's packet count already covers every packet that the walker
  holds).
- The cell count is about twice the plan's estimate even at the smallest window depth (`runs/depth.rst`).
- CI takes 37 to 52 minutes against the 20 aimed at. `.ci/run` from a fresh clone with an empty HOME passed 7 of 7
  steps at commit `5b26f40`, with register names kept, in 52 minutes beside the sign-off of `route-8`.
- The block is one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed tools below; `.ci/run` checks that they are there.

| Tool | Use |
|---|---|
| `signoff` | the sign-off command; only its SIGNOFF PASS signs the block off |
| Verilator 5 | testbench and unit benches |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | the flow to GDS, the views and the checks on the database |
| Icarus Verilog | the four-state reset check and the scan shift simulation |
| Python 3 | the reference model and the vector generator |
| KLayout (Python module, `$PYTHON_EXE`) | the GDS and the layout pictures |

## Use

The test command is `make ci`. It runs the model's self-check and checks that the committed vectors are current, then
runs `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, holds the placed design to
the floorplan targets (and shows that check failing on a macro moved into the keep-out), and runs `signoff run --early`
on the placed database. It prints each step and ends with a line counting the steps passed and failed.

`make signoff` builds everything to GDS and the hand-off views, runs every check of `signoff run` on the final database,
and then the project's own checks on the routed design and the final netlist: the routed target check, the four-state
reset check and the scan shift simulation through all sixteen chains, each with its fault case. It takes hours. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench and runs every run on the RTL |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make unit-option` | the option engine's unit bench |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage; a stage is redone only when its inputs' content changes |
| `make check-floorplan`, `make check-route` | hold the placed or the routed design to the floorplan, scan, cell mix, wiring and clock targets |
| `make views` | the hand-off views in `build/views/`, listed in `doc/integration.rst` |
| `make xcheck`, `make scan-sim` | the four-state reset check and the scan shift simulation |
| `make layout-image`, `make layout-image-routed` | the placed and the routed layout pictures |

Results go to `build/`, which you can make a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `ogw_pkg.sv` first |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the reference model and the vector generator |
| `tests/` | generated vectors, unit benches, netlist check benches and fault inputs |
| `constraints/` | one SDC for each timing mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | the floorplan target check and the netlist checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the review record and the integration notes |
| `runs/` | the run table, the run records and the layout picture |
