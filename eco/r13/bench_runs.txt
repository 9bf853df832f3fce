# Testbench runs of release 1.3, one plusargs line each
# Sign-off takes twelve runs at most, so the settings run also holds the broadcast checks
+test=workload
+test=random +seed=1
+test=random +seed=2
+test=stalls +seed=1
+test=stalls +seed=2
+test=framing +seed=1
+test=settings +seed=1
+test=reset_core +seed=1
+test=reset_ring +seed=1
+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+7
+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+8
+test=corners
