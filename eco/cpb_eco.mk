# Revision 2 of the 4-lane grade: the base's settings, and the connection table of its metal-only ECO.
BASE_BLOCK := cpb
include flow/blocks/cpb.mk
ECO_TABLE := eco/cpb.tcl
