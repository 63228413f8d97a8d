# Power patch proofs

The low-power build's RTL patch gates the tap memory's clock by the memory's
enable. These proofs show
that the patched RTL keeps the function of the sources that it patches (ECO
2's, whose `txeq_taps` is release 1.1's) at the ports of each module that the
patch changes, as the design review's Low-power build review asks in
finding L4. Sign-off's equivalence compares the final netlist only with the
patched RTL, so it cannot see such a change.

## Running

`make lp-power-proof` runs every proof and every variant below and fails if
a proof leaves any cell unproven or a broken variant is proved. The runs go
four at a time (`POWER_PROOF_JOBS`), one thread each, and each writes its log
to `build/lp/power-proof/NAME.log`.

## Method

Each proof reads ECO 2's patched sources as the gold side and the
low-power sources as the gate side with `read_slang`, flattens the module
with the tap memory's behavioural model inside, maps memories to flops, and
compares the two sides with `equiv_make`, `equiv_struct`, `equiv_simple` and
`equiv_induct`, as the mutant proofs do. `equiv_status -assert` fails the
proof on any unproven cell.

The kit's clock gate is read from the clock mux proof's zero-delay model, a
latch that follows the enable while the clock is low and an AND. We do not
replace a gate by an enable by hand. `clk2fflogic` moves every flop and latch
to one global step with the clock as a free input, so that a register on a
gated clock can be compared with the gold side's register on the clock with its
enable, and the proof shows that each gate acts as that enable. The gate
latches and the clock samplers stay unmatched and start from any value. The
tap memory's clock pin is also left unmatched, since it carries the gated
clock by design; the memory's words and read data are matched.

`scan_en` is tied low, which is func and capture. The gold side's `txeq_taps`
has no `scan_en`, and at the top it is tied on both sides. In shift the new
gate is open and the memory is clocked on every edge, as the gold side's is;
that mode is covered by the scan shift run, not by these proofs.

## Proofs

| Target | Module | Parameters |
|---|---|---|
| `taps` | `txeq_taps` with `mem_tap` and the macro's model | `NTAPS=10` |
| `txeq` (`power-proof-top`, not in `power-proof`) | `txeq`, the whole block with every macro's model | `NTAPS=10` |

The whole block's proof does not close in reasonable time. After
`equiv_struct` it leaves 145,891 cells, most of them the words of the eight
unchanged macros, and `equiv_simple` proves those at about 550 a minute, an
estimated three hours in all. It stays as `make lp-power-proof-top` and out of
`power-proof`.

The block follows from the lower proof. The patch changes `txeq` only by
wiring `scan_en` to the new port of `txeq_taps`, and every other instance
and net of the block is the same text in both releases. With `scan_en` low,
`txeq_taps` is proved equal to the gold side's at its ports for any clock
waveform, since the clock is a free input of the proof, and so for whatever
the clock controller delivers. Replacing it by its proved equal leaves the
block's function as it was.

## Variants

Each variant changes one line of the patched sources. Two change the
function and must be rejected. One only opens the gate in cycles where it
does nothing, and must be proved, which shows that the proof does not reject
every change to a gate.

| Target | Change | Function | Expected |
|---|---|---|---|
| `memory_write` | the memory's gate enabled by `mem_we` | changed: a read gets no clock edge and the read data stays old | rejected |
| `memory_reset` | the memory's gate enabled by `rst` | changed: no access outside reset gets a clock edge | rejected |
| `memory_ce` | the memory's gate enabled by `mem_ce`, without the reset cut | kept: the extra edges come in reset, where the macro's enable is low | proved |
