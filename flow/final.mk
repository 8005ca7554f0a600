# PICTURES
export PICTURE_RESOLUTION = 2.5

# VIEWS
# Each corner's parasitics come from the kit's extraction rules for that
# corner: largest resistance and capacitance at the slow one.
export VIEWS_DIR = $(WORK_HOME)/views
export RCX_RULES_SLOW = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules
export RCX_RULES_FAST = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.min.magic.rules
