# Spare cell checks of release 1.2
