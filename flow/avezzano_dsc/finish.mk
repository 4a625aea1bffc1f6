# -----------------------------------------------------------------------------
# finish.mk  Top level GDS settings
# -----------------------------------------------------------------------------

# The partitions' layout comes from the partition's own GDS. The PLL is a
# black box with no layout, and the SRAMs inside the partitions are empty.
export ADDITIONAL_GDS  = $(DSC_ROOT)/build/dsc_channel/results/asap7/dsc_channel/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*|dsc_pll
