# Walrus-MDM

Walrus-MDM is the coherent turnaround crosslink modem of a navigation satellite's transponder ASIC.
It tracks the uplink carrier with a Costas loop and a 32-bit NCO, steers the transmit NCO at a programmable turnaround ratio, tracks and regenerates the ranging code with a DLL, demodulates the QPSK data channel, finds the frame marker, and decodes each frame of the IEEE 802.16e-2005 rate 1/2 and rate 2/3 (class A) codes of 2,304 bits with a 12-lane layered scaled min-sum decoder.
Decoded bits leave on a 32-bit AXI4-Stream port, and the block is controlled over APB.
It is one flat block, `walrus_mdm`, on IHP SG13G2 at 118 MHz with ten SRAM macros of the kit's new release.

![placed layout, run place-d](runs/placed.png)

The picture is the placed database of run place-d: the channel buffer on the west edge, message bank 0 on the north edge, bank 1 on the south edge, the three APP macros stacked on the east edge, and the Q store and state bank regions (blue) in the decoder area.

**The design is not signed off.**
It has been carried through placement.
Clock tree, routing, GDS and the full `signoff` run are open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow corner | 8.474 ns (118 MHz), 250 ps uncertainty | WNS -0.060 ns, TNS -0.340 ns at placement, clocks ideal | place-d |
| placement target | within 5% of the period (-0.42 ns) | met | place-d |
| hold at fast corner | 50 ps uncertainty | not run (no clock tree yet) | - |
| APB clock | 20 ns, 600 ps uncertainty | met at placement | place-d |
| port budgets, modes func and shift | west 3.4 ns, east 4.6 ns, north 9 ns, scan 25% | constraints pass `signoff --early` (sdc, constrained, exceptions) | place-d |
| outline | 1.5:1, long side east-west | 2599.7 x 1731.2 um, 1.502:1 | place-d |
| starting utilization | 56% | 56.1% (64% after placement) | place-d |
| macros | ten of the new release, none withdrawn | ten placed, no RM_IHPSG13_2P_1024x32 | place-d |
| scan | chains of one domain, at most 1,000 flops | 21 chains: 20 x 877 on clk, 1 x 99 on pclk | place-d |
| routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | settings and grid checked; not routed | place-d |
| static IR drop | 3% per rail | not run | - |
| cycles per iteration, rate 1/2 | exactly 704 | 704 | bench |
| cycles per iteration, rate 2/3 | exactly 704 | 704 | bench |
| frame cycles | at most 9,062 | 7,736 | bench |
| cells as placed | 32,000 planned (limit file bar 64,000) | 81,203 (66,808 without buffers and ties) | place-d |
| RTL coverage | 90% of lines and branches | passed (98.7% lines, 97.8% branches) | bench |
| mutants | 26 of 30, 14 of 20 in control | 22 of 30, control 18 of 20 | mutants |

Runs: `bench` and `mutants` are the `signoff run signoff/walrus_mdm.toml --only lock,design,bench,coverage,mutants` step of `make ci` on a clean clone of commit fc59cf9; place-d is `make place` on commit bdba11a, after which only the frame sync's LLR packing (one statement), the bench and the names of the tie nets changed, recorded in [runs/runs.rst](runs/runs.rst), and cts-a is recorded there too.

The cell count is more than twice the plan's.
Synthesized alone, the decoder came to about 30,700 logic cells against the planned 20,000 (the 88-word Q store and its read selection, the state banks, a 624-flop load buffer), and the demodulator to about 17,800 against 11,000 (mixer multipliers, the Farrow interpolator and the programmable 32-bit loops).
The specification's size table carries the measured counts.

## Status

Closed: the specification, interface and review table (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the schedule generator with its proof, the whole RTL at full size, the self-checking testbench (eight runs, all passing), the four-state check, constraints for both modes, and the flow through placement with the floorplan, power grid, scan and placement scripts.

Open:

- mutants: 22 of 30 caught, against 26 (listed in `signoff/pending` with the survivors' causes)
- clock tree, routing, GDS, hand-off views and the full `signoff` run in both modes
- the scan shift simulation through every chain of the 21-chain netlist (it passed on the 20-chain netlist of run cts-a)
- clock skew and insertion delay against the plan: the first tree (run cts-a) gave 3.75 ns insertion and 0.965 ns skew on clk, against 2.0 and 0.3 planned, because the gated Q store branches arrive late
- global route on the real design: the scan chains and tie groups are ordered along x over the whole core height, which run grt-a found and which leaves 315,891 overflow; with the order fixed 62,669 remained, from the Q store's read logic placed outside its region and from logic on both sides of the APP column, but the fix made the full flow's global placement diverge and was reverted
- the cell count against the plan (listed in `signoff/pending`)

The RTL is not frozen.

Known weaknesses, none of them a failing check:

- the carrier loop does not acquire at the reset gains below an Es/N0 of about 8 dB (noise sigma 250 at amplitude 200), far above where the code works
- the code DLL's serial search is slow, so the testbench starts the received code within half a chip of the local reference; its arm sums wrap if 2^integration x samples a chip exceeds 32,768
- the ranging code adds self-interference to the in-phase soft symbols
- early stop and `parity_ok` judge the signs of the APP values as read during the iteration, so a frame counted as passing is not checked again after the last layer's writes
- the APP load takes 402 cycles, not the planned 240, so a frame writer stretches it by up to 11 cycles instead of 7
- the flow constrains `scan_en` at the functional period, so repair spends buffers on the scan-enable tree that shift mode at 40 ns does not need
- in a four-state simulation the demodulator's datapath flops without reset hold unknowns until CTRL.demod_en has been low for about 40 cycles after reset

## Running it

The test command is `make ci`, which `.ci/run` calls after installing what it uses.
It runs the schedule proof, `signoff run signoff/walrus_mdm.toml --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database, and ends with a line `N passed, N failed`.
Every check that the project writes is also run once on its bad input there.

| target | what it does |
|---|---|
| `make cases` | writes `tests/cases/` from the model |
| `make schedule` | writes the decoder's schedule ROM and proves it |
| `make bench` | the testbench through `signoff` |
| `make xcheck` | the four-state Icarus run |
| `make synth`, `floorplan`, `place` | the flow, each stage saving a database in `build/walrus_mdm/` |
| `make flow-ci` | the flow through global placement, with the floorplan check |
| `make check-floorplan`, `place-timing` | floorplan targets and slow-corner timing of the placed database |
| `make cts`, `grt`, `route`, `final`, `eco`, `views` | the back end and the hand-off views (not yet run end to end) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` and the project's own checks |

All results go to `build/`, which may be a link to a folder elsewhere.

The project needs these tools, found on the path or through the usual variables:

- `signoff`, the sign-off command, which judges everything that the project builds
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and Yosys (read_slang built in)
- the IHP SG13G2 PDK at `$PDK_ROOT`, with the sg13g2_stdcell library and the new sg13g2_sram release
- Verilator, Icarus Verilog, KLayout with its Python module at `$PYTHON_EXE`
- Python 3 with NumPy

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `ldpc_schedule_rom.svh` is generated by `tools/ldpc_schedule.py` |
| `tb/` | the testbench |
| `model/` | codes, bit-accurate decoder model, encoder, signal generator, case generator |
| `tests/cases/` | test inputs written by the project (generated by `model/make_cases.py`, or bad inputs of the project's own checks) |
| `flow/` | platform setup, constraints, ORFS configuration and hooks |
| `tools/` | schedule generator, floorplan, clock, scan and withdrawn-macro checks, CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |
