# Mutants that no bench can catch

Some mutants of the sign-off draw change nothing that any output shows, either at their own level or once the
top drives the level as it always does. No bench can catch them, so each one is answered here with an argument
and a formal run instead. `prove.py` holds the runs, and the harnesses it uses sit beside it.

## The runs

A pair case reads the RTL twice, once as it is (gold) and once with the mutation written into a copy of one
file (gate). Both copies are flattened, and the SRAM macros are cut out and become ports. A harness generated
by `prove.py` feeds both copies the same inputs and asserts that every output agrees. It also asserts that the
macro pins agree whenever they act: the enable of a bucket macro always, its address when enabled and its write
data when written, and the counter macro's write port when written. Each bucket macro's read data is free and
held while it is not enabled, and both copies get the same word. The counter macro gives each copy its own
read register, and the two get the same word whenever they read the same address on the same edge, which is
what one memory of equal contents does. Free read data covers every table and counter content. abc's pdr
proves the pair from an all-zero start, with every input free.

The bank cases cut out the stage-two router, the join and each sub-bank's counter and drain as well, because
no bank mutation here reaches them. Their input pins are asserted equal, and their outputs are free and
shared. Those cases also assume the top's rule for table requests (`bank_requests.sv`): a request waits until
the bank has answered the one before, `cfg_op` and `cfg_addr` hold until the answer, and no request arrives in
the cycle after a reset edge. In return the bank must answer only a waiting request, which is asserted.
`top_config_requests` proves the top's part of that rule on `kse_config` with the bank's part assumed. Both
parts come from registers, so each side may assume the other's.

`top_bank_clear_done` is a property case. It proves on one unmutated bank, by k-induction with lemmas, that
while `table_op` is a clear, `table_done` is either 0000 or 1111.

Every case that must fail carries a change that does matter. `control_lookup_hit` removes the class test
from the hit as well, `control_clear_done_unordered` drops the rule that a request waits for its answer, and
`control_config_busy` lets a table command through while a clear is busy.

```
python3 tests/cases/mutants/prove.py [CASE ...] [--build DIR] [--timeout SECONDS]
```

Work folders go to `build/mutant_proofs/` by default. The script prints one line per case and a closing
count, and exits 1 if any case ends other than expected, including a time-out.

## Results

From `python3 tests/cases/mutants/prove.py` on the working tree over commit 4461889:

| Case | Mutant | sby result | Time | Expected |
| --- | --- | --- | --- | --- |
| `bank_lookup_class` | kse_bank 20 | PASS | 202 s | equivalent |
| `bank_counter_read_enable` | kse_bank 15 | PASS | 130 s | equivalent |
| `bank_table_address` | kse_bank 106 | PASS | 99 s | equivalent |
| `top_bank_clear_done` | kse_top 0 | PASS | 4 s | holds |
| `top_config_requests` | kse_bank 106, kse_top 0 | PASS | 1 s | holds |
| `control_lookup_hit` | none | FAIL | 10 s | differs |
| `control_clear_done_unordered` | none | FAIL | 4 s | fails |
| `control_config_busy` | none | FAIL | 1 s | fails |

The run closed with `8 passed, 0 failed`. The mutant numbers are those of `mutants/mutants.csv` in the
sign-off runs `signoff run signoff/kse_bank.toml --only bench,mutants` and `signoff run signoff/kse_top.toml
--only bench,mutants`, whose draw these four survived.

## Arguments

**kse_bank 20** (`rtl/kse_subbank_lookup.sv`, the class test of way 3 stuck at 1 in the logic of
`match_class` of sub-bank 3). In the mux chain that gives `match_class`, the way-3 arm is taken whenever no
lower way matches, so the mutant returns way 3's class where the RTL returns 0. `match_hit` is not mutated,
so this happens only when no way matches and `match_hit` is 0. The counter uses the class for the word address
only on a hit. It also loads the lane of every k-mer into `read_lane` and `data_lane`, but that lane only
shapes `next_word`, which is written only on a hit and is bypassed to a later read only through the pending
and last-write entries, both of which need a write. Case `bank_lookup_class`.

**kse_bank 15** (`rtl/kse_subbank_counter.sv`, `read_enable` of sub-bank 1 stuck at 1). The counter macro
then reads on every edge and not only for hits and drain reads. In the RTL `read_enable` always equals
`read_hit || read_drain`, so every cycle in which read data is used (a write after a hit, or a beat pushed
after a drain read) follows a read that both versions make, from the same address. The extra reads change
only the macro's read port while nothing uses its data, which costs power and no function. Case
`bank_counter_read_enable`.

**kse_bank 106** (`rtl/kse_bank.sv`, `cfg_valid` stuck at 1 as the load enable of `table_address`). The
register then follows `cfg_addr` on every edge. At the bank's own ports this is a real change: a new
`cfg_addr` during a command moves `table_subbank` and the macro half that `cfg_rdata` is taken from. The top
never does that. `kse_config` changes `cfg_addr` only when it issues a table command, and it issues one only
when no command is busy, so `cfg_addr` holds from every request until its answer and the two versions of
`table_address` agree whenever it is used. The bank has no bench of its own, so no bench can reach this
mutant. Cases `bank_table_address` and `top_config_requests`.

**kse_top 0** (`rtl/kse_bank.sv` in `u_bank3`, the test `table_op == CFG_OP_CLEAR` stuck at 0, so `cfg_done`
is the OR of the sub-banks' `table_done` for a clear too). A clear selects all four sub-banks of a bank on one
edge, and each writes its 256 buckets and ends on the same edge, so `table_done` is 0000 or 1111 while
`table_op` is a clear and the AND and the OR agree. Another command could break that only by reaching the bank
during the clear, which the top's rule excludes. Cases `top_bank_clear_done` and `top_config_requests`.
