# ---------------------------------------------------------------------------
# eco_1.goals.toml  Goals of functional ECO 1 at both levels
# ---------------------------------------------------------------------------
# What the ECO must keep, as the bench measures it. The whole-line share and
# the hits held at issue are measured by the project's own runs
# (make eco-miss-targets, make eco-hit-through).

# A load hit in exactly 10 cycles
[[goal]]
figure = "bench_load_hit_latency_cycles"
min = 10
max = 10

# Two hit sectors a cycle in the workload and with each port on one bank
[[goal]]
figure = "bench_hit_sectors_per_cycle"
min = 1.99

[[goal]]
figure = "bench_stream_hit_sectors_per_cycle"
min = 1.99

# Miss bandwidth of one bank, and of two banks on the shared fill queue, at
# 95% of 12 x 32 B per 46-cycle round trip
[[goal]]
figure = "bench_miss_bytes_per_cycle"
min = 7.93

[[goal]]
figure = "bench_miss_bytes_per_cycle_shared"
min = 7.93
