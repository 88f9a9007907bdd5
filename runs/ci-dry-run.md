# Continuous-integration dry run

`bash .ci/run` in a fresh clone of commit c8fa921 with an empty HOME and `CI=true`,
while four place-and-route runs used four other cores.

| Stage | Result |
|---|---|
| lint | Verilator -Wall clean |
| model-test | 48 passed |
| pincheck | 1,195 passed |
| unit (render and output) | 249 passed |
| unit (link, control, memory) | 37 passed, 1 listed failure |
| sim (top-level CI set) | 12 passed |
| synth and pack | passed |
| mutants | 4 of 4 caught |
| total time | 19 min 39 s |

An earlier partial run in a clean clone failed on the unit stage because the SDRAM
model used by the unit bench had not been committed yet; the suite runner reported the
missing build as a failure, as intended.
