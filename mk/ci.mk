CI_FUNCTION := lock,design,bench,mutants

# The top's RTL holds every module of the partitions, so its coverage run counts them all.
CI_TOP_FUNCTION := $(CI_FUNCTION),coverage

.PHONY: test ci-function ci-layout ci-early

test:
	signoff lock
	$(MAKE) macro-models
	$(MAKE) -j 2 ci-function ci-layout
	$(MAKE) ci-early

# one level at a time, because each mutant run already fills the machine
ci-function:
	signoff run signoff/ume_top.toml --only $(CI_TOP_FUNCTION)
	signoff run signoff/ume_tile.toml --only $(CI_FUNCTION)
	signoff run signoff/ume_sched.toml --only $(CI_FUNCTION)

# the partitions are placed; the top is placed against routed partitions,
# so CI judges it on its synthesized netlist
ci-layout: ci-flow
	$(MAKE) place-ume_sched synth-ume_top
	$(MAKE) check-ume_sched

ci-early: ci-layout
	signoff run signoff/ume_tile.toml --early build/ume_tile/place.odb
	signoff run signoff/ume_sched.toml --early build/ume_sched/place.odb
	signoff run signoff/ume_top.toml --early build/ume_top/synth.v
