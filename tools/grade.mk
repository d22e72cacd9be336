# SYNTHESIS OF THE SPEED GRADE
# $(call synthesize_grade,OUT,SDC,SOURCES): LVT and SLVT at the slow corner
GRADE_SYNTHESIS_SCRIPT := tools/synth_grade.tcl
synthesize_grade = PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTHESIS) $(GRADE_SYNTHESIS_SCRIPT) $(1) $(2) $(3)
