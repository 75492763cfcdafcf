# Four-state simulation

# $(call fourstate_sim,TOP,FILES,LOG)
# Registers and memories start unknown, which is the simulator's default.
fourstate_sim = poppy sim --top $(1) --seed 1 --threads 4 --build-threads 4 \
  -DFUNCTIONAL -DUNIT_DELAY= $(2) > $(3) 2>&1
