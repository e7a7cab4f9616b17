export CORE_AREA = 0 0 10 10
