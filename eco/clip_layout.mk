# RELEASE 1.2 LAYOUT
