# Revision 2 of the 8-lane grade: revision 2's RTL with every setting of cpb8, in its outline and with its pins.
include flow/blocks/cpb8.mk
FROM_REVISION2 := yes

# ABSTRACT
# Revision 2 takes the place of revision 1, so its abstract must equal cpb8's.
ABSTRACT_BLOCK := cpb8
