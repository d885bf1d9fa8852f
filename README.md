# Tenon-OGW

Tenon-OGW is the VXLAN-GPE and Geneve overlay gateway of one pipeline of a data-center switch ASIC. It takes packet headers
from the ingress parser, looks up the tunnel in a 4-way hashed table, walks the Geneve option TLVs one per cycle, strips,
rewrites or inserts options from a template table, fixes the outer lengths and checksums, and hands the header to
forwarding. Headers that it cannot process leave on a credit-based punt port. It is one flat block, `tenon_ogw`, in ASAP7 at
1.06 GHz with 12 SRAM macros, sixteen scan chains, March C- BIST on every macro and an IEEE 1149.1 TAP.

![Placed layout](runs/tenon_ogw_place.png)

The picture is the placed design of run `place-2` (commit `9ef2f3b`): SRAM macros in blue, scan flip-flops in orange,
other cells in grey, the process-monitor keep-out in red.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints of all five modes and the flow through
placement are in place, and ten of the eleven bench runs pass; the eleventh (`tap`) is a listed miss. The clock tree,
routing, GDS and the full `signoff run` are not done yet, and the RTL is not frozen. Figures below come from commit
`4a5f599` and later for the bench and from the runs named for the layout.

| Target | Specification | Measured | From |
|---|---|---|---|
| Throughput, four-beat four-option headers | at most 4.0 cycles a header | 4.000 | bench run `workload`, commit `4fb4757` |
| Throughput, longer headers | slot ratio at most 1.0 | 0.9026 | bench run `long`, commit `4fb4757` |
| Latency, first beat in to first beat out | at most 24 cycles | 20 | bench run `workload`, commit `4fb4757` |
| BIST, clean and with one stuck-at bit a macro | at most 50,000 cycles | 5,483 and 5,737 | bench runs `bist`, `bist_fault` |
| Cells | about 50,000 | 112,964 synthesized, 116,796 placed | run `place-2` |
| Utilization over the core less the keep-out | 53% | 53.97% | run `place-2` |
| Aspect | 1.5:1 | 1.500 (278.64 x 185.76 um core) | run `place-2` |
| SLVT share | at most 35% | 6.5% after placement | run `place-2` |
| Setup at SS, `func`, after placement | 0.943 ns | WNS -54.6 ps and -115.4 ps before repair | runs `place-2`, `place-3` |
| Scan chains | 16, lengths within 2% | 16 of 1,275 to 1,276, shift simulation passes | run `place-2`, `make scan-sim` |
| Scan-only wiring | under 5% of routed wirelength | not measured (no routing) | |
| Timing in all five modes | clean | not measured (no clock tree or routing) | |
| Static IR drop | 2.4% per rail at the workload | not measured | |
| Coverage, lines and branches | at least 90% | passes | `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30 and 20 of 20 with the `tap` run's scan-mode read off; the check stops while `tap` fails | `signoff run --only mutants` |
| Four-state reset check, scan shift | pass | pass | run `place-3` |

### Closed
- Ports, memories, clocks and the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`) and the review
  record (`doc/design_review.rst`).
- Reference model and vectors (`model/`, `tests/cases/`); the self-checking testbench with eleven runs, all passing.
- Constraints for `func`, `shift`, `capture`, `bist` and `jtag`; the early sign-off passes lock, taps, sdc, constrained
  and exceptions in every mode on the placed database.
- Flow through synthesis, floorplan, power grid, scan swap and stitching, and placement; the floorplan target check.
- Own checks: the four-state reset check and the scan shift simulation, each seen to fail on a damaged netlist.

### Open
- The cell count is 2.3 times the plan's estimate, and the option window depth is not yet a working parameter, so it
  cannot be moved toward 96 bytes (`runs/synth-1.rst`).
- Clock tree, routing, fill and GDS; the full sign-off in every mode and corner; IR drop; the hand-off views.
- The `tap` run fails: in scan mode a tunnel configuration read returns the stored entry, although the SRAM wrappers
  should return their write data. The mutant check stops on that run. Both are listed in `signoff/pending`.
- Placed setup is 115 ps short before repair in the CI run, on the output stage's merge register and the punt data
  register (`runs/place-3.rst`).
- CI takes about 77 minutes against the 20 aimed at: global placement takes 15, the early sign-off 11 and the scan shift
  simulation 10.
- The block is one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed tools below; `.ci/run` checks that they are there.

| Tool | Use |
|---|---|
| `signoff` | the sign-off command; only its SIGNOFF PASS signs the block off |
| Verilator 5 | testbench and unit benches |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | floorplan, placement and the checks on the database |
| Icarus Verilog | the four-state reset check and the scan shift simulation |
| Python 3 | the reference model and the vector generator |
| KLayout (Python module, `$PYTHON_EXE`) | the layout picture |

## Use

The test command is `make ci`. It runs the model's self-check, checks that the committed vectors are current, runs
`signoff run --only lock,design,bench,coverage,mutants`, takes the flow through placement with its checks, holds the placed
design to the floorplan targets, runs `signoff run --early` on the placed database, and runs the own netlist checks. It
prints each step and ends with a line counting the steps passed and failed. Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench and runs every run on the RTL |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make unit-option` | the option engine's unit bench |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage; a stage is redone only when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make xcheck`, `make scan-sim` | the four-state reset check and the scan shift simulation |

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
