// Reset tests

  task automatic test_resets();
    fail("test not present");
  endtask
