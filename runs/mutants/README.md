# Planted faults

`make mutants` runs the table of `tests/mutants/table.csv` with
`tests/mutants/plant.py`, then the planted faults of the capture buffer and
of the estimator unit testbenches. The beam unit faults run inside its own
runner (`tests/unit/beam/run.py`, part of `make unit-test`). All of them run
in `make ci`.

## Release 1.2

In the clean-clone `.ci/run` of 8ed0494 (RTL of ccaff81) every fault was
caught or stays listed as equivalent.

| Set | Result |
|---|---|
| `tests/mutants/table.csv` | 4 caught (faults 1, 3, 4 and 7, fault 3 in the constraints), 3 listed as equivalent (faults 2, 5 and 6), `4 passed, 0 failed` |
| capture buffer faults | every fault caught, `24 passed, 0 failed` |
| estimator faults | every fault caught, `21 passed, 0 failed` |
| beam unit faults | every fault caught, `84 passed, 0 failed, 0 known misses` |

Fault 7 (`rtl/est/result_writer.sv:134`, negate-condition) is caught by a
check that timed out after 300 s, which the runner counts as a failing
check.

## Release 1.3

`make mutants` at commit 3439fec (RTL of 1d7334a) took 7 min 53 s, and
every fault was caught or stays listed as equivalent.

| Set | Result |
|---|---|
| `tests/mutants/table.csv` | 4 caught (faults 1, 3, 4 and 7), 3 listed as equivalent (faults 2, 5 and 6), `4 passed, 0 failed` |
| capture buffer faults | every fault caught, `24 passed, 0 failed` |
| estimator faults | every fault caught, `21 passed, 0 failed` |
| beam unit faults | every fault caught, with four new faults in the descriptor spacing check (removed, one cycle short, one cycle long, checked before a reset), `106 passed (4 expected failures), 0 failed, 0 known misses` at commit c9ba56b |

Fault 7 is again caught by a check that timed out after 300 s.
