# one setting of a level's settings file: make -f flow/setting.mk SETTINGS=FILE NAME=VARIABLE
include $(SETTINGS)
.PHONY: print
print:
	@echo '$(strip $($(NAME)))'
