# Skid of a spine stage clocked only while the stage is open, so a beat taken in a stall is lost
s/      \.enable(take),/      .enable(take \&\& main_open),/
