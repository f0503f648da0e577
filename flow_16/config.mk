# LDC16 takes release 2.0's settings and hooks, in an outline of its own.
LDC16_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LDC16_DIR)/../flow_2_0/config.mk

# FLOORPLAN
# Core of 2,789.28 x 1,640.52 um (5,811 sites by 434 rows) for 52% utilization of about 0.97 mm2 of cells
# beside the 1.407 mm2 of macros. The ring margins are release 2.0's, which gives a die of 2,840.16 x
# 1,776.60 um (5.05 mm2, 1.60:1). The 14 added rows go to channel A, where the port logic that grows
# with the count is placed, and the added 82 um of width to the west column, the bank1-to-map gap and
# the east column.
export CORE_AREA = 25.44 68.04 2814.72 1708.56
export DIE_AREA = 0 0 2840.16 1776.60
export LDC_CHANNEL_A = 383.92
export LDC_WEST_COLUMN = 154.0
export LDC_MAP_GAP = 224.0

# PLACEMENT
# Each clock gate gets a copy for every group of its registers that lies beyond 100 um of the rest, so
# that no gated register sits far from its gate (runs/gates.rst).
export LDC_GATE_SPLIT_RADIUS = 100

# SCAN
# Tiles of 40 um: on the first LDC16 placement, 36 um left one hop of 290 um from the delay calculator
# to port 0's front end, and 30, 33, 40 and 42 um kept every hop at 170 um. Later placements left one
# flop 223 um from any other in the bank1-to-map gap of rows 1 and 2, and two 206 um from the rest in
# the bank0-to-bank1 gap; a group of up to 20 flops farther than 150 um from every other flop now moves
# onto its nearest outside flop before the chains are ordered.
export LDC_SCAN_TILE = 40
export LDC_SCAN_STRAY = 150
