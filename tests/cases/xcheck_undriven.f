+define+TB_UNDRIVEN_TEST_MODE
