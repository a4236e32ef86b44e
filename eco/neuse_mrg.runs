+test=workload +seed=1 +eco
+test=random_merge +seed=2 +eco
+test=run_errors +seed=3 +eco
+test=back_to_back +seed=4 +eco
+test=core_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +eco
+test=start_sweep +seed=6 +eco
+test=ring_reset +seed=7 +eco
+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +eco
+test=ties_long,fill_bursts +seed=10 +eco
+test=late_beats +seed=12 +eco
+test=unwritten_runs +seed=13 +verilator+rand+reset+2 +verilator+seed+13 +eco
+test=internal_keys,internal_pending_reset +seed=14 +eco
