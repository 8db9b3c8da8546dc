# ---------------------------------------------------------------------------
# power_table.mk : sign-off power by unit and by class
# ---------------------------------------------------------------------------

POWER_TABLE_DIR ?= build/power_table
POWER_REPORTS   ?= build/signoff
LANE_REPORT_DIR ?= $(POWER_REPORTS)/bbrx_lane
TOP_REPORT_DIR  ?= $(POWER_REPORTS)/bbrx_top
POWER_LIBERTY   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

POWER_TABLE := python3 scripts/power_table.py --liberty $(POWER_LIBERTY)

# ===========================================================================
# Both levels
# ===========================================================================
# Each lane instance at the top carries the lane's own sign-off power, as
# the top's sign-off adds it.

.PHONY: power-table
power-table:
	mkdir -p $(POWER_TABLE_DIR)
	set -o pipefail; $(POWER_TABLE) $(LANE_REPORT_DIR) --tsv $(POWER_TABLE_DIR)/bbrx_lane.tsv \
	  | tee $(POWER_TABLE_DIR)/bbrx_lane.txt
	set -o pipefail; $(POWER_TABLE) $(TOP_REPORT_DIR) --block bbrx_lane=$(LANE_REPORT_DIR) \
	  --tsv $(POWER_TABLE_DIR)/bbrx_top.tsv | tee $(POWER_TABLE_DIR)/bbrx_top.txt

# ===========================================================================
# Damaged inputs
# ===========================================================================
# The lane's results with one row of the power table cut short, then with
# power_mw raised by 1%. Each run must fail with its own message.

BROKEN_POWER := $(POWER_TABLE_DIR)/broken
BROKEN_ROW   := 1000

.PHONY: power-table-broken
power-table-broken:
	rm -rf $(BROKEN_POWER)
	mkdir -p $(BROKEN_POWER)/row/power $(BROKEN_POWER)/figure/power
	cp $(LANE_REPORT_DIR)/report.json $(BROKEN_POWER)/row/
	awk -F'\t' -v OFS='\t' 'NR == $(BROKEN_ROW) {NF = 3} {print}' $(LANE_REPORT_DIR)/power/instances.tsv \
	  > $(BROKEN_POWER)/row/power/instances.tsv
	! $(POWER_TABLE) $(BROKEN_POWER)/row --def $(LANE_REPORT_DIR)/layout/final.def > $(BROKEN_POWER)/row.txt
	grep -E "^power table: .*/instances.tsv:$(BROKEN_ROW): cannot parse" $(BROKEN_POWER)/row.txt
	cp $(LANE_REPORT_DIR)/power/instances.tsv $(BROKEN_POWER)/figure/power/
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] *= 1.01; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(LANE_REPORT_DIR)/report.json $(BROKEN_POWER)/figure/report.json
	! $(POWER_TABLE) $(BROKEN_POWER)/figure --def $(LANE_REPORT_DIR)/layout/final.def > $(BROKEN_POWER)/figure.txt
	grep -E "^power table: sum of the instances .* against power_mw .*, over 0.5% apart$$" $(BROKEN_POWER)/figure.txt
	echo "power table: the cut row and the raised power_mw both fail, as they must"
