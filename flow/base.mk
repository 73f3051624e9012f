# BASE
# A metal revision may change M2 to M9 and V1 to V9 only. The base that it must keep is every
# instance of the routed DEF (name, master, place and orientation, fill, taps, ties and spares
# included) and every other layer of the GDS. A digest of it is written for each level,
# make release-base copies the digests into signoff/base to be committed with the release,
# and make check-base compares the layouts as they stand with the committed ones.
BASE_DIGEST := scripts/base_digest.py
BASE_RELEASE := signoff/base
BASE_TEST := $(BUILD)/base_test
# A digest reads the level's GDS as built; BASE_BUILT= takes the files as they stand.
BASE_BUILT ?= gds.done

# $(1) level
define base_rules
$(BUILD)/$(1)/base.hash: $(addprefix $(BUILD)/$(1)/,$(BASE_BUILT)) FORCE
	@for file in $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds; do \
		test -f $$$$file || { echo "base of $(1): $$$$file is missing"; exit 1; }; done
	$$(call update_stamp,$$@,$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BASE_DIGEST),)

$(BUILD)/$(1)/base.digest: $(BUILD)/$(1)/base.hash
	@$(PYTHON) $(BASE_DIGEST) write --def $(BUILD)/$(1)/final.def --gds $(BUILD)/$(1)/final.gds \
		--command "make base-digest-$(1)" --out $$@

.PHONY: base-digest-$(1) check-base-$(1)
base-digest-$(1): $(BUILD)/$(1)/base.digest

check-base-$(1): $(BUILD)/$(1)/base.digest
	@$(PYTHON) $(BASE_DIGEST) check --digest $(BUILD)/$(1)/base.digest --committed $(BASE_RELEASE)/$(1).digest

endef

$(foreach level,$(LEVELS),$(eval $(call base_rules,$(level))))

.PHONY: release-base check-base test-check-base
release-base: $(foreach level,$(LEVELS),$(BUILD)/$(level)/base.digest)
	@mkdir -p $(BASE_RELEASE)
	@for level in $(LEVELS); do \
		cp $(BUILD)/$$level/base.digest $(BASE_RELEASE)/$$level.digest && echo "$(BASE_RELEASE)/$$level.digest"; \
	done

# Every level is compared before the target fails on a difference or a missing digest.
check-base: $(foreach level,$(LEVELS),$(BUILD)/$(level)/base.digest)
	@status=0; \
	for level in $(LEVELS); do \
		$(PYTHON) $(BASE_DIGEST) check --digest $(BUILD)/$$level/base.digest \
			--committed $(BASE_RELEASE)/$$level.digest || status=1; \
	done; \
	exit $$status

# The check must pass the lane's layout unchanged, without M3 and its vias and without the
# vias from M1 to M2, and fail once a cell is moved by one site in the DEF or in the GDS and
# once a via lands where no M1 is drawn.
test-check-base: $(BUILD)/rmc_lane/base.digest
	@rm -rf $(BASE_TEST)
	$(PYTHON) scripts/test_base_digest.py --def $(BUILD)/rmc_lane/final.def --gds $(BUILD)/rmc_lane/final.gds \
		--digest $(BUILD)/rmc_lane/base.digest --work $(BASE_TEST)
