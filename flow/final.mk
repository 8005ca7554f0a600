# PICTURES
export PICTURE_RESOLUTION = 2.5

# VIEWS
# Every corner's parasitics come from one extraction with the platform's
# rules, the kit's nominal ones. The corner's RC then scales the capacitance,
# by 12% up at the slow corner (max RC) and down at the fast one (min RC), as
# in the parasitics that sign-off extracts.
export VIEWS_DIR = $(WORK_HOME)/views
export RCX_CAP_SCALE_SLOW = 1.12
export RCX_CAP_SCALE_TYP = 1.0
export RCX_CAP_SCALE_FAST = 0.88
