# Long-life grade: generated SDC part and flow settings, and the grade check

GRADE_DIR    := $(BUILD_DIR)/grade
GRADE_LIMITS := signoff/$(DESIGN).limits.toml

.PHONY: grade check-grade

grade: $(GRADE_DIR)/grade.sdc $(GRADE_DIR)/grade.mk

$(GRADE_DIR)/grade.sdc $(GRADE_DIR)/grade.mk &: flow/grade.tcl $(GRADE_LIMITS)
	tclsh flow/grade.tcl $(GRADE_DIR) $(GRADE_LIMITS)

# The real constraints must hold the grade. Each bad case must fail, and for
# the reason it was written for, or the target fails.
check-grade: $(GRADE_DIR)/grade.sdc
	$(PYTHON) scripts/check_grade.py constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(GRADE_DIR)/cases
	@if $(PYTHON) scripts/check_grade.py tests/cases/grade/bad_derate.sdc > $(GRADE_DIR)/cases/bad_derate.log 2>&1; then \
	  cat $(GRADE_DIR)/cases/bad_derate.log; echo "check-grade: bad_derate.sdc passed the grade check"; exit 1; fi
	@grep -F "design -late -cell_delay -data -rise: 1.05, the grade has 1.092" $(GRADE_DIR)/cases/bad_derate.log \
	  || { cat $(GRADE_DIR)/cases/bad_derate.log; echo "check-grade: bad_derate.sdc failed for another reason"; exit 1; }
	@if tclsh flow/grade.tcl $(GRADE_DIR)/cases tests/cases/grade/loose_limits.toml > $(GRADE_DIR)/cases/loose_limits.log 2>&1; then \
	  cat $(GRADE_DIR)/cases/loose_limits.log; echo "check-grade: grade.tcl accepted loose_limits.toml"; exit 1; fi
	@grep -F "data max transition 70 ps is above 60 ps from the lock's max_slew_ns" $(GRADE_DIR)/cases/loose_limits.log \
	  || { cat $(GRADE_DIR)/cases/loose_limits.log; echo "check-grade: loose_limits.toml failed for another reason"; exit 1; }
	@echo "check-grade: constraints hold the grade, and both bad cases fail as expected"

clean::
	rm -rf $(GRADE_DIR)
