# Wolin-FAU flow settings of the 1.15 GHz grade
#
# The grade starts from the block's own settings and changes only what follows.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

