# ECO 1 BENCH
.PHONY: eco-bench eco-bench-unpatched

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco_bench

# The ring reset test ring_reset_update on release 1.1's RTL, where it must fail, and on the patched RTL
eco-bench-unpatched: eco-src
	sh eco/tests/bench_unpatched.sh
