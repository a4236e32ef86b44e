+test=workload +seed=1 +eco
+test=random_merge +seed=2 +eco
+test=long_records +seed=3 +eco
+test=run_errors +seed=4 +eco
+test=tier_ties,refill_tie +seed=5 +eco
+test=ones_prefix +seed=6 +eco
+test=fill_bursts +seed=7 +eco
+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +eco
+test=ring_reset +seed=9 +eco
+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +eco
+test=internal_control,compare_mode +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +eco
+test=first_job_known,internal_order +seed=12 +eco
