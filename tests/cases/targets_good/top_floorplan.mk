export DIE_AREA = 0 0 120 230
