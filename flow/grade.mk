# SPEED GRADES
# GRADE names a speed grade of the main design; empty builds the main design
# itself. A grade is built in a folder of its own, build/GRADE. Its layout is
# the main design's to the routed ECO stage, rebuilt from the same checkout by
# a make without GRADE in build/GRADE/base. The grade's own stages start from
# that database under the grade's constraints (flow/grade_trunk.tcl, then
# flow/grade_eco.tcl), and the final stage, views and checks follow as for the
# main design. Its constraints are constraints/LEVEL_GRADE.MODE.sdc, its
# settings flow/LEVEL/settings_GRADE.tcl after the main design's, and its
# sign-off configurations signoff/LEVEL_GRADE.toml (plan, Speed grade 1.25 GHz).
GRADE ?=
GRADES := 1g25
ifneq ($(filter-out $(GRADES),$(GRADE)),)
$(error GRADE=$(GRADE) is not one of: $(GRADES))
endif
grade_suffix := $(if $(GRADE),_$(GRADE))
# The layout scripts read the grade's settings after the main design's.
export GRADE

# 1.25 GHz: clk_core at 800 ps. The ECO may also take SLVT cells, and the
# specification's 100 ps of clk_core skew over the hierarchy scales with the
# period to 90 ps.
GRADE_FLAVOURS_1g25 := SLVT
GRADE_CELL_FLAVOURS_1g25 := SL
GRADE_CLOCK_SKEW_LIMIT_1g25 := 90

GRADE_FLAVOURS := $(GRADE_FLAVOURS_$(GRADE))
GRADE_CELL_FLAVOURS := $(GRADE_CELL_FLAVOURS_$(GRADE))
GRADE_CLOCK_SKEW_LIMIT := $(GRADE_CLOCK_SKEW_LIMIT_$(GRADE))
