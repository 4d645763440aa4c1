# Murphi models of the session lane, checked with rumur

BUILD := ../build/model
THREADS := 4
SECONDS_LIMIT := 300

# the message-level model lets traffic stop, after which a lane with nothing held
# has nothing to do; its liveness property takes the place of deadlock detection
FLAGS_sequence := --deadlock-detection off
FLAGS_pipeline :=

# known-bad variants and the check that must catch each
BAD_sequence := 1:drops.its.held.packets 2:packets.leave.in.sequence.order \
                3:liveness.property..held.packets.leave..violated
BAD_pipeline := 1:context.seen.at.L3 2:release.queue.overflow \
                3:TEID.table.read.and.written.in.one.cycle 4:context.seen.at.L3 \
                5:an.empty.lane.takes.a.request 6:context.seen.at.L3

.PHONY: model sequence pipeline variants clean

model: sequence pipeline variants

sequence pipeline: %: $(BUILD)/%
	timeout $(SECONDS_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log; \
	status=$$?; tail -n 4 $(BUILD)/$*.log; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log

$(BUILD)/%: %.m | $(BUILD)
	rumur --threads $(THREADS) $(FLAGS_$*) $< --output $@.c
	cc -O2 -mcx16 $@.c -o $@ -lpthread

# every variant must fail, and on its own check
variants: | $(BUILD)
	@for model in sequence pipeline; do \
	  case $$model in sequence) list="$(BAD_sequence)"; flags="$(FLAGS_sequence)";; \
	                  pipeline) list="$(BAD_pipeline)"; flags="$(FLAGS_pipeline)";; esac; \
	  for bad in $$list; do \
	    number=$${bad%%:*}; message=$${bad#*:}; \
	    name=$(BUILD)/$${model}_variant$$number; \
	    sed "s/^  MUTATION : 0;/  MUTATION : $$number;/" $$model.m > $$name.m || exit 1; \
	    rumur --threads $(THREADS) $$flags $$name.m --output $$name.c || exit 1; \
	    cc -O2 -mcx16 $$name.c -o $$name -lpthread || exit 1; \
	    timeout $(SECONDS_LIMIT) $$name > $$name.log; status=$$?; \
	    if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "$$message" $$name.log; then \
	      echo "$$model variant $$number caught: $$message"; \
	    else \
	      echo "$$model variant $$number not caught (exit $$status)"; exit 1; \
	    fi; \
	  done; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
