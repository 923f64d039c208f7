# Revision 2 of the 4-lane grade: revision 2's RTL with every setting of cpb, in its outline and with its pins.
include flow/blocks/cpb.mk
FROM_REVISION2 := yes

# ABSTRACT
# Revision 2 takes the place of revision 1, so its abstract must equal cpb's.
ABSTRACT_BLOCK := cpb
