# Hand-off views, own sign-off checks and the sign-off run
