# Release an expired entry even when a fragment holds it
s/release := commit \& age\.expired \& !cancel;/release := commit \& age.expired;/
