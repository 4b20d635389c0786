# timing simulation of the final netlist with its extracted delays, at both corners
.PHONY: latency-check
latency-check: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef
	BUILD_DIR=$(BUILD) scripts/latency_check

# the final stage writes the netlist with the database
$(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }
